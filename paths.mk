# Power breakdown and worst paths of the final layouts, and the load shares of the register banks

# REPORT_BUILD holds each level's build folder and, under signoff/, the
# workload activity of the last sign-off run. Both targets only read it, so a
# release build kept read-only serves as well as build/.
REPORT_BUILD ?= build
REPORT_ACTIVITY ?= $(REPORT_BUILD)/signoff
REPORT_DIR ?= build/postcheck
REPORT_THREADS ?= 2
REPORT_CPUS ?= 0-1

.PHONY: power-breakdown worst-paths register-enables cell-origins

# They read what make signoff left and rebuild nothing.
power-breakdown:
	BUILD_DIR=$(REPORT_BUILD) ACTIVITY_DIR=$(REPORT_ACTIVITY) PNR=$(PNR) THREADS=$(REPORT_THREADS) \
	taskset -c $(REPORT_CPUS) scripts/power_breakdown $(REPORT_DIR)/power_breakdown

# layout cells by purpose and by the stage that added them
cell-origins:
	BUILD_DIR=$(REPORT_BUILD) ACTIVITY_DIR=$(REPORT_ACTIVITY) PNR=$(PNR) THREADS=$(REPORT_THREADS) \
	taskset -c $(REPORT_CPUS) scripts/cell_origins $(REPORT_DIR)/cell_origins

worst-paths:
	BUILD_DIR=$(REPORT_BUILD) PNR=$(PNR) THREADS=$(REPORT_THREADS) \
	taskset -c $(REPORT_CPUS) scripts/worst_paths $(REPORT_DIR)/worst_paths

# Load shares of the register banks in the power window, from the RTL workload
# run with counters bound into the bench
register-enables:
	taskset -c $(REPORT_CPUS) scripts/register_enables $(REPORT_DIR)/register_enables
