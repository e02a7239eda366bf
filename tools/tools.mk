PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_THREADS ?= 8
PNR_THREADS ?= 4
export PNR_THREADS

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -exit -no_splash

PROVE_EQUAL = sh tools/eqcheck.sh
