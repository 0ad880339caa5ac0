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

# Parasitics of the layout stages and the hand-off come from OpenROAD's extractor, which sign-off
# uses. The layout tool's own extractor gave the partition 5.3% more wire capacitance than
# sign-off's on the same layout.
EXTRACT_RUN = $(PIN) openroad -threads $(THREADS) -exit -no_init

# Hand-off views are read back in OpenSTA, as a chip team would read them
TIMER_RUN = $(PIN) sta -threads $(THREADS) -no_init -no_splash -exit

# Pictures come from OpenROAD itself, since the layout tool draws none
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PIN) openroad -threads $(THREADS) -exit -no_init

TOOL_FILES = tools/tools.mk tools/synth.tcl

# GDS merge, from KLayout
GDS_RUN = $(PIN) klayout -zz
