# simulator for the idle power analysis: $(call simulate_idle,RUN_DIR,SOURCES,TOP,PLUSARGS)
simulate_idle = poppy sim --threads $(OWNCHECK_THREADS) --build-threads $(OWNCHECK_THREADS) --cache $(1)/cache $(2) --top $(3) $(4)
