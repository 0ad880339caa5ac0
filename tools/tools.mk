# Tool commands and options, included by the Makefile

CPUS ?= 0-7
THREADS ?= 8
PIN := taskset -c $(CPUS)

# Synthesis
SYNTH_RUN = $(PIN) gatesyn tools/synth.tcl
SYNTH_THREADS = $(THREADS)
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SIGNOFF_SDC_DIR = /opt/signoff

# Layout: OpenROAD Tcl, one stage script a session
LAYOUT_RUN = $(PIN) laypnr -threads $(THREADS) -exit

# Pictures come from OpenROAD itself, since the layout tool draws none
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PIN) openroad -threads $(THREADS) -exit -no_init

TOOL_FILES = tools/tools.mk tools/synth.tcl

# GDS merge, from KLayout
GDS_RUN = $(PIN) klayout -zz
