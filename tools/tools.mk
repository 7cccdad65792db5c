# Tool commands of the flow, under neutral names

THREADS ?= 4

SYNTH = gatesyn
SYNTH_SCRIPT = $(ROOT)/tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -no_init -exit
SIM = poppy sim
EQUIV = eqcheck --config

# Stage logs: the router's log flag keeps its own messages beside stdout
PNR_LOG = -log
