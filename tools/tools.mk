THREADS ?= 8
SYNTH_EFFORT ?= medium

# synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# place and route, with OpenROAD's command line and Tcl
PNR_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)

# checks of the placed design, in the open OpenROAD, which reads the DEF
CHECK_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)
