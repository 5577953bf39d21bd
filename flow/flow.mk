# ----------------------------------------------------------------------------
# flow.mk
# Physical flow targets on OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

NUM_CORES ?= 8
FLOW_WORK ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
VIEWS     ?= build/views

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# sets DONT_USE_CELLS with '=', so only the command line can add to it.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT and RVT alone, so that SLVT comes only from timing
# repair and stays within its share of the cells.
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
ORFS     = $(ORFS_RUN) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/usrx/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/usrx/base

OPENROAD_RUN = openroad -no_splash -threads $(NUM_CORES) -exit

# A stage of the project's own is installed under the name that the next
# stock stage reads, keeping its time stamp, whenever the content differs.
install_stage = cmp -s $(1) $(2) || cp -p $(1) $(2)

.PHONY: synth floorplan place-gp place place-repair place-picture ir-check cts clock-report \
        route eco final gds final-paths views signoff check-floorplan check-floorplan-fails scan-fails

# ============================================================================
# Stages
# ============================================================================
# Each stage calls the one before, which does nothing when it is up to date,
# so that synthesis always runs with its own dont-use list.
synth:
	$(ORFS_RUN) 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' synth
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
	    $(OPENROAD_RUN) flow/synth_units.tcl

floorplan: synth
	$(ORFS) floorplan

place-gp: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(ORFS) place

# Placed timing is judged after setup repair at the slow corner, in a stage
# of its own that writes 3_6_place_repaired.odb.
place-repair: place
	test $(FLOW_RESULTS)/3_6_place_repaired.odb -nt $(FLOW_RESULTS)/3_5_place_dp.odb || { \
	    $(ORFS) run RUN_SCRIPT=flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair && \
	    PATHS_ODB=3_6_place_repaired.odb PATHS_REPORT=$(FLOW_REPORTS)/3_6_paths.txt \
	        $(ORFS) run RUN_SCRIPT=scripts/report_paths.tcl RUN_LOG_NAME_STEM=3_6_paths; }

place-picture: place-repair
	openroad -python -no_splash -threads 1 -exit scripts/layout_picture.py \
	    $(FLOW_RESULTS)/3_6_place_repaired.odb $(FLOW_WORK)/place.png

ir-check: place-repair
	IR_ODB=3_6_place_repaired.odb $(ORFS) run RUN_SCRIPT=flow/ir_check.tcl RUN_LOG_NAME_STEM=3_7_ir_check

# The stock clock tree step reads 3_place.odb, so the repaired database is
# installed under that name.
cts: place-repair
	$(call install_stage,$(FLOW_RESULTS)/3_6_place_repaired.odb,$(FLOW_RESULTS)/3_place.odb)
	$(ORFS) cts

clock-report: cts
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_ODB=4_cts.odb CLOCK_REPORT=$(FLOW_REPORTS)/4_clock.txt \
	        $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=4_clock_$$corner || exit 1; \
	done

route: cts
	$(ORFS) route

# The ECO reads the routed and filled database and writes 5_4_eco.odb,
# which is installed as 5_route.odb for the finishing stage. Each round reads
# the parasitics that an extraction of its own session wrote of its input.
# By default there is one round, threshold swaps for slew and setup
# (flow/eco.tcl), which keeps every wire (run r07). With ECO_REROUTE=1 a
# first round adds buffers, moves register clock pins and repairs hold, with
# a new route of the changed nets (flow/eco_reroute.tcl, 5_4_2_reroute.odb),
# and the swaps follow on its result. That round closed slew and clock slew
# but left corner-to-corner spacing violations against the held wires (run
# r08), so it is not the default.
ECO_REROUTE ?= 0
ECO_EXTRACT  = $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl
ECO_FILL_SPEF = $(abspath $(FLOW_RESULTS))/5_4_1_fill.spef

ifeq ($(ECO_REROUTE),1)
ECO_SWAP_ODB  = 5_4_2_reroute.odb
ECO_SWAP_SPEF = $(abspath $(FLOW_RESULTS))/5_4_3_reroute.spef
else
ECO_SWAP_ODB  = 5_3_fillcell.odb
ECO_SWAP_SPEF = $(ECO_FILL_SPEF)
endif

eco: route
ifeq ($(ECO_REROUTE),1)
	test $(FLOW_RESULTS)/5_4_2_reroute.odb -nt $(FLOW_RESULTS)/5_3_fillcell.odb || { \
	    $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_4_1_extract USRX_EXTRACT_ODB=5_3_fillcell.odb \
	        USRX_EXTRACT_SPEF=$(ECO_FILL_SPEF) && \
	    $(ORFS) run RUN_SCRIPT=flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_4_2_reroute \
	        USRX_ECO_ODB=5_3_fillcell.odb USRX_ECO_SPEF=$(ECO_FILL_SPEF) && \
	    $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_4_3_extract USRX_EXTRACT_ODB=5_4_2_reroute.odb \
	        USRX_EXTRACT_SPEF=$(ECO_SWAP_SPEF); }
else
	test $(ECO_SWAP_SPEF) -nt $(FLOW_RESULTS)/5_3_fillcell.odb || \
	    $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_4_1_extract USRX_EXTRACT_ODB=5_3_fillcell.odb \
	        USRX_EXTRACT_SPEF=$(ECO_SWAP_SPEF)
endif
	test $(FLOW_RESULTS)/5_4_eco.odb -nt $(ECO_SWAP_SPEF) || \
	    $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_4_swap \
	        USRX_ECO_ODB=$(ECO_SWAP_ODB) USRX_ECO_SPEF=$(ECO_SWAP_SPEF)
	$(call install_stage,$(FLOW_RESULTS)/5_4_eco.odb,$(FLOW_RESULTS)/5_route.odb)
	$(call install_stage,$(FLOW_RESULTS)/5_4_eco.sdc,$(FLOW_RESULTS)/5_route.sdc)

final: eco
	$(ORFS) finish

gds: final
	$(ORFS) gds

# The path report of the final database with its extracted parasitics
# (SRAM and accumulate-loop margins), outside the sign-off target.
final-paths: gds
	PATHS_ODB=6_final.odb PATHS_SDC=6_final.sdc PATHS_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef \
	    PATHS_REPORT=$(FLOW_REPORTS)/6_paths.txt \
	    $(ORFS) run RUN_SCRIPT=scripts/report_paths.tcl RUN_LOG_NAME_STEM=6_paths

# ============================================================================
# Hand-off views
# ============================================================================
# Each Liberty view is written in a session of its own with one corner
# loaded, since with both loaded the fast view takes the slow clock to
# output.
views: gds
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/usrx.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/usrx.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/usrx.spef
	VIEWS_DIR=$(VIEWS) VIEWS_CORNER=SS $(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_ss
	VIEWS_DIR=$(VIEWS) VIEWS_CORNER=FF $(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_ff
	VIEWS_DIR=$(VIEWS) VIEWS_MODE=func $(ORFS) run RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_func
	VIEWS_DIR=$(VIEWS) VIEWS_MODE=shift $(ORFS) run RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_shift
	VIEWS_DIR=$(VIEWS) $(ORFS) run RUN_SCRIPT=flow/abstract.tcl RUN_LOG_NAME_STEM=7_views_lef

# ============================================================================
# Sign-off
# ============================================================================
# Every check runs, and the target fails at the end if any of them failed.
signoff: views
	@failed=""; \
	signoff run signoff/usrx.toml -j $(NUM_CORES) || failed="$$failed signoff"; \
	FLOW_RESULTS=$(FLOW_RESULTS) VIEWS_DIR=$(VIEWS) $(OPENROAD_RUN) scripts/check_floorplan.tcl || \
	    failed="$$failed check-floorplan"; \
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_ODB=6_final.odb CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	        CLOCK_REPORT=$(FLOW_REPORTS)/6_clock.txt \
	        $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_$$corner || \
	        failed="$$failed clock-report-$$corner"; \
	done; \
	bash tests/scan/run.sh $(FLOW_RESULTS)/6_final.v || failed="$$failed scan"; \
	bash tests/fourstate/run.sh || failed="$$failed fourstate"; \
	echo "make signoff failed:$${failed:- none}"; \
	test -z "$$failed"

# ============================================================================
# Floorplan and scan targets
# ============================================================================
# The check reads the latest placed database, the floorplan database for
# the starting utilization, and the hand-off LEF once it exists.
check-floorplan:
	FLOW_RESULTS=$(FLOW_RESULTS) VIEWS_DIR=$(VIEWS) $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-floorplan-fails:
	CHECK_PLACED_ODB=$(FLOW_WORK)/unmirrored_macro.odb FLOW_RESULTS=$(FLOW_RESULTS) \
	    $(OPENROAD_RUN) tests/cases/unmirrored_macro.tcl
	! CHECK_PLACED_ODB=$(FLOW_WORK)/unmirrored_macro.odb FLOW_RESULTS=$(FLOW_RESULTS) \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_WORK)/unmirrored_macro.txt
	grep '^FAIL macro orientation .*coef0 R0' $(FLOW_WORK)/unmirrored_macro.txt

# Two broken copies of the final netlist, each of which the scan shift
# simulation must fail.
scan-fails:
	bash tests/scan/broken_chain.sh $(FLOW_RESULTS)/6_final.v
