# Simulator options for the timed netlist runs of scripts/gatesim_sdf

# Netlists and the SRAM model carry no time scale of their own.
GATESIM_FLAGS ?= --timescale 1ps/1ps
GATESIM_SEED_FLAG ?= --seed %s

# One annotation: value column, scope, file. SS takes the late values of the
# SDF triples and FF the early ones.
GATESIM_SDF_ARGUMENT ?= -sdf %s:%s=%s
GATESIM_SDF_VALUE_ss ?= max
GATESIM_SDF_VALUE_ff ?= min

# Negative check limits act through the models' delayed signals, a violation
# puts x on the flop through its notifier, and the SRAM is timed at its pins
# because its model has no specify block.
GATESIM_SDF_FLAGS ?= +neg_tchk -tchk_xgen -sdf_macro fakeram7_256x32

# Every violation in a table, and how and when the run ended
GATESIM_REPORT_FLAGS ?= -tchk_report %s --status %s --status-ended

# Readers of the simulator's own messages and files
GATESIM_HOOKS ?= tools/gatesim_hooks.sh

export GATESIM_FLAGS GATESIM_SEED_FLAG GATESIM_SDF_ARGUMENT GATESIM_SDF_VALUE_ss \
	GATESIM_SDF_VALUE_ff GATESIM_SDF_FLAGS GATESIM_REPORT_FLAGS GATESIM_HOOKS
