THREADS ?= 8

# synthesis: $(call synthesize,TOP,OUT_DIR,SDC,SOURCES)
synthesize = gatesyn --run-record $(2)/synth.run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -40 $(2)/synth.log; exit 1; }

# layout stage: $(call layout,SCRIPT,LOG)
layout_command = laypnr -exit -no_init -no_splash -threads $(THREADS)
layout = $(layout_command) $(1) > $(2) 2>&1 \
	|| { tail -40 $(2); exit 1; }

# equivalence of a placed netlist with the RTL, the clock gate wrapper read in its proved cell view:
# $(call check_equivalence,TOP,LEVEL_DIR,NETLIST,SOURCES,MACRO_LIBS,CLOCKS,GATE_RTL GATE_CELL)
check_equivalence = THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3) "$(4)" "$(5)" "$(SLOW_LIBS)" "$(6)" $(7)
