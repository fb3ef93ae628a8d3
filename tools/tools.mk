SYNTH = gatesyn
ROUTER = laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck
TOOL_COMMANDS = $(SYNTH) $(ROUTER) $(SIMULATOR) $(EQUIVALENCE)

# synthesis: the script reads DESIGN, RTL_FILES, SDC, SDC_DIR, MACROS, BLACKBOXES,
# OUT_DIR and THREADS from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout: one stage script a run, in batch
ROUTER_RUN = $(ROUTER) -no_init -no_splash -exit -threads $(THREADS)

# clock tree
# The builder spends skew on data paths unless it is bounded, and port
# registers must stay near the mean arrival.
CTS_ARGS = -max_skew 20

# router settings for the top's stages
ROUTER_HOOK = tools/router_hook.tcl

# router settings for the partitions from the clock tree on
PARTITION_HOOK = tools/partition_hook.tcl
