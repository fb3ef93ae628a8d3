SYNTH = gatesyn
ROUTER = laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# synthesis: the script reads DESIGN, RTL_FILES, SDC, SDC_DIR, MACROS, BLACKBOXES,
# OUT_DIR and THREADS from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout: one stage script a run, in batch
ROUTER_RUN = $(ROUTER) -no_init -no_splash -exit -threads $(THREADS)
