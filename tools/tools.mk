# Tool commands for the block flow, included by the top Makefile

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
VIEW_TOOL   := openroad

# synthesis: the script reads its settings from the environment
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# synthesis with every module kept, for cells by module
SYNTH_UNITS_RUN = $(SYNTH_TOOL) tools/synth_units.tcl

# place and route: one session a stage, started from the previous stage's database
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# pictures from DEF, since the viewer can't read the router's database
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -exit

# Extraction of each routed stage's DEF in a session of its own. The router's extractor put 3 to 4%
# more capacitance than sign-off's on long nets, so the flow read hold at SRAM inputs up to 4.9 ps
# better than sign-off (runs/029); this extractor, with the same rules, gives sign-off's SPEF.
export EXTRACT_RUN = $(VIEW_TOOL) -no_init -no_splash -threads 1 -exit

# router settings that stock OpenROAD lacks, sourced by the stage scripts when present
export PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(VIEW_TOOL) -version
