# Bench runs on the final netlists with SDF delays at SS and FF

include tools/gatesim.mk

GATESIM_INPUTS := $(addprefix build/$(LANE)/final/$(LANE),.v .def .spef) $(LANE_VIEWS) \
	$(addprefix build/$(TOP)/final/$(TOP),.v .def .spef)
# for example GATESIM_OPTIONS="--tests skew8 --corners ff --seed 7"
GATESIM_OPTIONS ?=

.PHONY: gatesim-sdf
gatesim-sdf: $(GATESIM_INPUTS)
	PNR=$(PNR) THREADS=4 scripts/gatesim_sdf $(GATESIM_OPTIONS)


# the same runs at the fast grade's core period, where the bench runs the links
# faster by the same share, as the grade's constraints do
.PHONY: gatesim-sdf-fastgrade
gatesim-sdf-fastgrade: $(GATESIM_INPUTS)
	PNR=$(PNR) THREADS=4 GATESIM_DIR=build/gatesim_fastgrade \
	scripts/gatesim_sdf --period-ps $(FASTGRADE_CORE_PERIOD) $(GATESIM_OPTIONS)
