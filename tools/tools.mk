THREADS ?= 8

# synthesis: $(call synthesize,TOP,OUT_DIR,SDC,SOURCES)
synthesize = gatesyn --run-record $(2)/synth.run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -40 $(2)/synth.log; exit 1; }

# layout stage: $(call layout,SCRIPT,LOG)
layout = laypnr -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
	|| { tail -40 $(2); exit 1; }
