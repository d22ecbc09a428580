# Tool commands, included by the Makefile

SYNTH_CMD := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Layout scripts are plain OpenROAD Tcl, run by this command with a pinned thread count.
LAYOUT_CMD = laypnr -exit -no_splash -threads $(THREADS)

# Flat timing and the pictures use the open tool
VIEW_CMD := openroad -exit -no_splash

# Tool options beyond OpenROAD's, which the layout scripts pick up
export LAYOUT_HOOKS := tools/layout_hooks.tcl
