# ------------------------------------------------------------------------------
# Makefile
# Ferrara-LKS build from RTL to placed block
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DELETE_ON_ERROR:

BUILD_DIR    ?= build/flow
NUM_THREADS  ?= 4
NETLIST      ?= $(BUILD_DIR)/1_synth.v
FUNC_SDC     ?= constraints/func.sdc
SCAN_SWAP    ?= flow/scan_swap.tcl
SCAN_STITCH  ?= flow/scan_stitch.tcl
export BUILD_DIR NUM_THREADS NETLIST FUNC_SDC

LOG_DIR      := $(BUILD_DIR)/logs
REPORT_DIR   := $(BUILD_DIR)/reports
STAMP_DIR    := $(BUILD_DIR)/stamps

OPENROAD     := openroad -no_init -no_splash -exit
YOSYS        := TMPDIR=/tmp yosys

# Stages rerun when the content of an input changes. Each input has a stamp
# holding its checksum, rewritten only when the checksum differs, and the
# stage depends on the stamps.
stamps = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(1)))

$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

FORCE:

.PRECIOUS: $(STAMP_DIR)/%.md5

# Run a flow script with its log under LOG_DIR: $(call openroad,SCRIPT,LOG)
define openroad
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD) $(1) 2>&1 | tee $(LOG_DIR)/$(2).log
endef

FLOW_COMMON  := flow/config.tcl flow/utilization.tcl
RTL_FILES    := $(wildcard rtl/*.sv rtl/*.svh)

.PHONY: all synth floorplan gplace place ir_early power_sources check_sources check_floorplan check_floorplan_case check_scan scan_shift scan_shift_case ci pin_order model clean

all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(call stamps,flow/synth.tcl design.json $(RTL_FILES))
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOG_DIR)/1_synth.log

# ------------------------------------------------------------------------------
# Floorplan, pins and power grid
# ------------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_3_pdn.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(call stamps,$(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl $(NETLIST))
	$(call openroad,flow/floorplan.tcl,2_1_floorplan)

$(BUILD_DIR)/2_2_pins.odb: $(call stamps,$(FLOW_COMMON) flow/pins.tcl flow/pin_order.txt $(BUILD_DIR)/2_1_floorplan.odb)
	$(call openroad,flow/pins.tcl,2_2_pins)

$(BUILD_DIR)/2_3_pdn.odb: $(call stamps,$(FLOW_COMMON) flow/pdn.tcl $(BUILD_DIR)/2_2_pins.odb)
	$(call openroad,flow/pdn.tcl,2_3_pdn)

# The order file is committed and frozen with the outline; it is written
# again only on request.
pin_order:
	tclsh flow/gen_pin_order.tcl rtl/lks_pkg.sv flow/pin_order.txt

# ------------------------------------------------------------------------------
# Scan and placement
# ------------------------------------------------------------------------------

gplace: $(BUILD_DIR)/3_1_gplace.odb

place: $(BUILD_DIR)/3_3_place.odb

$(BUILD_DIR)/2_4_scan.odb: $(call stamps,$(FLOW_COMMON) $(SCAN_SWAP) $(BUILD_DIR)/2_3_pdn.odb)
	$(call openroad,$(SCAN_SWAP),2_4_scan)

$(BUILD_DIR)/3_1_gplace.odb: $(call stamps,$(FLOW_COMMON) flow/place.tcl $(FUNC_SDC) $(BUILD_DIR)/2_4_scan.odb)
	$(call openroad,flow/place.tcl,3_1_gplace)

$(BUILD_DIR)/3_2_stitch.odb: $(call stamps,$(FLOW_COMMON) $(SCAN_STITCH) $(BUILD_DIR)/3_1_gplace.odb)
	$(call openroad,$(SCAN_STITCH),3_2_stitch)

$(BUILD_DIR)/3_3_place.odb: $(call stamps,$(FLOW_COMMON) flow/detail_place.tcl $(FUNC_SDC) $(BUILD_DIR)/3_2_stitch.odb)
	$(call openroad,flow/detail_place.tcl,3_3_place)

# ------------------------------------------------------------------------------
# Clock tree, routing and final views
# ------------------------------------------------------------------------------

.PHONY: cts route final eco

cts: $(BUILD_DIR)/4_3_cts_repair.odb

route: $(BUILD_DIR)/5_3_route.odb

final: $(BUILD_DIR)/6_final.odb

eco: $(BUILD_DIR)/8_final.odb

$(BUILD_DIR)/4_1_cts.odb: $(call stamps,$(FLOW_COMMON) flow/cts.tcl $(FUNC_SDC) $(BUILD_DIR)/3_3_place.odb)
	$(call openroad,flow/cts.tcl,4_1_cts)

$(BUILD_DIR)/4_2_scan_order.odb: $(call stamps,$(FLOW_COMMON) flow/scan_order.tcl $(FUNC_SDC) $(BUILD_DIR)/4_1_cts.odb)
	$(call openroad,flow/scan_order.tcl,4_2_scan_order)

$(BUILD_DIR)/4_3_cts_repair.odb: $(call stamps,$(FLOW_COMMON) flow/cts_repair.tcl $(FUNC_SDC) $(BUILD_DIR)/4_2_scan_order.odb)
	$(call openroad,flow/cts_repair.tcl,4_3_cts_repair)

$(BUILD_DIR)/5_1_grt.odb: $(call stamps,$(FLOW_COMMON) flow/grt.tcl $(FUNC_SDC) $(BUILD_DIR)/4_3_cts_repair.odb)
	$(call openroad,flow/grt.tcl,5_1_grt)

$(BUILD_DIR)/5_2_grt_repair.odb: $(call stamps,$(FLOW_COMMON) flow/grt_repair.tcl $(FUNC_SDC) $(BUILD_DIR)/5_1_grt.odb)
	$(call openroad,flow/grt_repair.tcl,5_2_grt_repair)

# Clock arrivals on the global route's parasitics, before detailed routing.
# A report, so a miss does not stop the flow; the routed check judges.
$(REPORT_DIR)/clock_tree_grt.txt: $(call stamps,flow/config.tcl scripts/clock_tree.tcl $(FUNC_SDC) $(BUILD_DIR)/5_2_grt_repair.odb)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)/grt
	-CHECK_DB=$(BUILD_DIR)/5_2_grt_repair.odb CHECK_GRT=1 REPORT_DIR=$(REPORT_DIR)/grt \
	  $(OPENROAD) scripts/clock_tree.tcl 2>&1 | tee $(LOG_DIR)/clock_tree_grt.log
	cp $(REPORT_DIR)/grt/clock_tree.txt $@

# Detailed routing takes an hour or more at full size
$(BUILD_DIR)/5_3_route.odb: $(call stamps,flow/config.tcl flow/drt.tcl $(BUILD_DIR)/5_2_grt_repair.odb) | $(REPORT_DIR)/clock_tree_grt.txt
	$(call openroad,flow/drt.tcl,5_3_route)

$(BUILD_DIR)/5_4_fill.odb: $(call stamps,flow/config.tcl flow/fill.tcl $(BUILD_DIR)/5_3_route.odb)
	$(call openroad,flow/fill.tcl,5_4_fill)

# Database, DEF and netlist, then the GDS and the routed timing
$(BUILD_DIR)/6_final.odb: $(call stamps,flow/config.tcl flow/final.tcl $(FUNC_SDC) $(BUILD_DIR)/5_4_fill.odb)
	$(call openroad,flow/final.tcl,6_final)

# An ECO round on a routed database: $(call eco_round,ROUND,SOURCE). The
# repairs save the edited database with its new guides; the router runs in
# sessions of its own: one that stops with DRT-1231 leaves
# ROUND_eco_retry.odb.next with the named pin's net unrouted and exits with
# code 3, and the next session starts from it (at most four). The routed
# round is extracted (ROUND_routed), its Vt swaps chosen on that extraction
# where setup still misses (flow/eco_swap.tcl, a list), hold judged with
# them on a new extraction in a session of its own (flow/eco_guard.tcl,
# which lists the swaps that it keeps), and the final stage writes
# ROUND_final from the routed database with those swaps.
define eco_round
$(BUILD_DIR)/$(1)_eco_edit.odb: $(call stamps,flow/config.tcl flow/eco.tcl $(FUNC_SDC) $(BUILD_DIR)/$(2).odb)
	ECO_ROUND=$(1) ECO_SOURCE=$(2).odb ECO_SPEF=$(BUILD_DIR)/$(2).spef $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/$(1)_eco_edit.log

$(BUILD_DIR)/$(1)_eco.odb: $(call stamps,flow/config.tcl flow/eco_route.tcl $(BUILD_DIR)/$(1)_eco_edit.odb)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	rm -f $(BUILD_DIR)/$(1)_eco_retry.odb $(BUILD_DIR)/$(1)_eco_retry.odb.next $$@
	for attempt in 1 2 3 4; do \
	  status=0; ECO_ROUND=$(1) $(OPENROAD) flow/eco_route.tcl > $(LOG_DIR)/$(1)_eco_route_$$$$attempt.log 2>&1 || status=$$$$?; \
	  tail -n 3 $(LOG_DIR)/$(1)_eco_route_$$$$attempt.log; \
	  if [ $$$$status -eq 0 ]; then break; fi; \
	  if [ $$$$status -ne 3 ] || [ ! -f $(BUILD_DIR)/$(1)_eco_retry.odb.next ]; then exit 1; fi; \
	  mv $(BUILD_DIR)/$(1)_eco_retry.odb.next $(BUILD_DIR)/$(1)_eco_retry.odb; \
	done; \
	test -f $$@

$(BUILD_DIR)/$(1)_routed.odb: $(call stamps,flow/config.tcl flow/final.tcl $(FUNC_SDC) $(BUILD_DIR)/$(1)_eco.odb)
	FINAL_SOURCE=$(1)_eco.odb FINAL_NAME=$(1)_routed $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOG_DIR)/$(1)_routed.log

$(BUILD_DIR)/$(1)_swap_cells.txt: $(call stamps,flow/config.tcl flow/eco_swap.tcl $(FUNC_SDC) $(BUILD_DIR)/$(1)_routed.odb)
	ECO_ROUND=$(1) $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOG_DIR)/$(1)_swap.log

$(BUILD_DIR)/$(1)_guard_cells.txt: $(call stamps,flow/config.tcl flow/eco_guard.tcl $(FUNC_SDC) $(BUILD_DIR)/$(1)_routed.odb $(BUILD_DIR)/$(1)_swap_cells.txt)
	ECO_ROUND=$(1) $(OPENROAD) flow/eco_guard.tcl 2>&1 | tee $(LOG_DIR)/$(1)_guard.log

$(BUILD_DIR)/$(1)_final.odb: $(call stamps,flow/config.tcl flow/final.tcl $(FUNC_SDC) $(BUILD_DIR)/$(1)_routed.odb $(BUILD_DIR)/$(1)_guard_cells.txt)
	FINAL_SOURCE=$(1)_routed.odb FINAL_MASTERS=$(BUILD_DIR)/$(1)_guard_cells.txt FINAL_NAME=$(1)_final $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOG_DIR)/$(1)_final.log
endef

# Two rounds. On the pass at 3fb8bcc the first round's routing of a moved
# clock pin's trunk net made a leaf buffer 29 ps later, and input-port and
# reset hold paths missed by up to 21.3 ps at FF on its routed extraction
# (runs/route_ninth.rst); the second round repairs what the first leaves,
# on its extraction.
$(eval $(call eco_round,7,6_final))
$(eval $(call eco_round,8,7_final))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: views views_ss views_ff views_compare views_commit check_lef check_lef_case

# The views follow the database that sign-off reads: the ECO round's by
# default, the final stage's with VIEW_SOURCE=6_final
VIEW_SOURCE  ?= 8_final
VIEW_DIR     := $(BUILD_DIR)/views
VIEW_COMMIT  := views
VIEW_FILES   := ferrara_lks.lef ferrara_lks_ss.lib ferrara_lks_ff.lib
VIEW_TABLES  := views_summary_ss.inc views_summary_ff.inc views_compare_ss.inc views_compare_ff.inc

views: views_ss views_ff

views_ss: $(VIEW_DIR)/ferrara_lks_ss.lib

views_ff: $(VIEW_DIR)/ferrara_lks_ff.lib

# Every final stage writes its SPEF beside its database
$(BUILD_DIR)/$(VIEW_SOURCE).spef: $(BUILD_DIR)/$(VIEW_SOURCE).odb ;

# Rewritten only when the source stage changes, so a change of VIEW_SOURCE
# rebuilds the views
$(VIEW_DIR)/source: FORCE
	@mkdir -p $(dir $@)
	@echo $(VIEW_SOURCE) | cmp -s - $@ || echo $(VIEW_SOURCE) > $@

# One session a corner; the ss session also writes the abstract, netlist and SDC
$(VIEW_DIR)/ferrara_lks_%.lib: $(VIEW_DIR)/source $(call stamps,flow/config.tcl flow/views.tcl $(FUNC_SDC) $(BUILD_DIR)/$(VIEW_SOURCE).odb $(BUILD_DIR)/$(VIEW_SOURCE).spef)
	@mkdir -p $(LOG_DIR)
	CORNER=$* VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log

$(VIEW_DIR)/ferrara_lks.lef $(VIEW_DIR)/ferrara_lks.v $(VIEW_DIR)/ferrara_lks.sdc: $(VIEW_DIR)/ferrara_lks_ss.lib ;

# The abstract's pins against the frozen order, and the router's access to them
check_lef: $(VIEW_DIR)/ferrara_lks.lef
	@mkdir -p $(LOG_DIR)
	CHECK_LEF=$< $(OPENROAD) scripts/check_lef.tcl 2>&1 | tee $(LOG_DIR)/check_lef.log

# The check must fail on an abstract with two south pins exchanged, and on
# one whose pins are cut out of their blockages
check_lef_case: $(VIEW_DIR)/ferrara_lks.lef
	@mkdir -p $(LOG_DIR) $(CASE_DIR)
	tclsh tests/cases/swap_lef_pins.tcl $< $(CASE_DIR)/swap_lef_pins.lef
	! CHECK_LEF=$(CASE_DIR)/swap_lef_pins.lef $(OPENROAD) scripts/check_lef.tcl \
	  > $(LOG_DIR)/check_lef_case.log 2>&1
	grep "south_pin_order *FAIL" $(LOG_DIR)/check_lef_case.log
	CASE_LEF=$< CASE_OUT=$(CASE_DIR)/cut_lef_pins.lef \
	  $(OPENROAD) tests/cases/cut_lef_pins.tcl 2>&1 | tee $(LOG_DIR)/cut_lef_pins.log
	! CHECK_LEF=$(CASE_DIR)/cut_lef_pins.lef $(OPENROAD) scripts/check_lef.tcl \
	  > $(LOG_DIR)/check_lef_access_case.log 2>&1
	grep "pin_access *FAIL" $(LOG_DIR)/check_lef_access_case.log

# Each model against the block's own timing at the ports that its session
# measured; a table for the integration notes, not a check
views_compare: $(VIEW_DIR)/ferrara_lks_ss.lib $(VIEW_DIR)/ferrara_lks_ff.lib
	@mkdir -p $(LOG_DIR)
	for corner in ss ff; do \
	  CORNER=$$corner $(OPENROAD) scripts/compare_views.tcl 2>&1 | tee $(LOG_DIR)/views_compare_$$corner.log; \
	done

# Copies the checked abstract and both models over the committed ones, and
# the comparison's tables into the integration notes
views_commit: views check_lef views_compare
	cp $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) $(VIEW_COMMIT)/
	cp $(addprefix $(REPORT_DIR)/,$(VIEW_TABLES)) doc/

# ------------------------------------------------------------------------------
# Early analysis and floorplan check
# ------------------------------------------------------------------------------

ir_early: $(REPORT_DIR)/ir_early.txt

$(REPORT_DIR)/ir_early.txt: $(call stamps,$(FLOW_COMMON) flow/ir_early.tcl flow/feed_points.tcl $(BUILD_DIR)/3_3_place.odb)
	$(call openroad,flow/ir_early.tcl,ir_early)

# The sign-off feed points are generated from the power grid and committed;
# check_sources fails when the committed file differs from the grid's points
power_sources: $(BUILD_DIR)/2_3_pdn.odb
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/power_sources.tcl 2>&1 | tee $(LOG_DIR)/power_sources.log

check_sources: $(BUILD_DIR)/2_3_pdn.odb
	@mkdir -p $(LOG_DIR)
	SOURCES_TOML=$(BUILD_DIR)/sources.toml $(OPENROAD) flow/power_sources.tcl 2>&1 | tee $(LOG_DIR)/check_sources.log
	diff signoff/ferrara_lks.sources.toml $(BUILD_DIR)/sources.toml

# The placed database by default; CI passes the global placement
CHECK_DB ?= $(BUILD_DIR)/3_3_place.odb

check_floorplan: $(CHECK_DB)
	@mkdir -p $(LOG_DIR)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# The check must fail on a block whose south pins leave the fabric's order,
# and on one with a cell off the supply nets
CASE_DIR := $(BUILD_DIR)/cases

check_floorplan_case: $(CHECK_DB)
	@mkdir -p $(LOG_DIR) $(CASE_DIR)
	CASE_DB=$(CHECK_DB) CASE_OUT=$(CASE_DIR)/swap_south_pins.odb \
	  $(OPENROAD) tests/cases/swap_south_pins.tcl 2>&1 | tee $(LOG_DIR)/swap_south_pins.log
	! CHECK_DB=$(CASE_DIR)/swap_south_pins.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/check_floorplan_case.log 2>&1
	grep "south_pin_order *FAIL" $(LOG_DIR)/check_floorplan_case.log
	CASE_DB=$(CHECK_DB) CASE_OUT=$(CASE_DIR)/cut_supply.odb \
	  $(OPENROAD) tests/cases/cut_supply.tcl 2>&1 | tee $(LOG_DIR)/cut_supply.log
	! CHECK_DB=$(CASE_DIR)/cut_supply.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/check_floorplan_supply_case.log 2>&1
	grep "supplies *FAIL" $(LOG_DIR)/check_floorplan_supply_case.log

check_scan: $(BUILD_DIR)/3_2_stitch.odb
	@mkdir -p $(LOG_DIR)
	CHECK_DB=$(BUILD_DIR)/3_2_stitch.odb $(OPENROAD) scripts/check_scan.tcl 2>&1 | tee $(LOG_DIR)/check_scan.log

# Shift a pattern through every scan chain of the placed netlist
SCAN_DB ?= $(BUILD_DIR)/3_3_place.odb

scan_shift: $(SCAN_DB)
	@mkdir -p $(LOG_DIR)
	scripts/scan_shift.sh --db $(SCAN_DB) --reports $(REPORT_DIR) 2>&1 | tee $(LOG_DIR)/scan_shift.log

# The shift must fail on chains 3 and 4, crossed at position 200
scan_shift_case: $(SCAN_DB)
	@mkdir -p $(LOG_DIR)
	! scripts/scan_shift.sh --db $(SCAN_DB) --reports $(REPORT_DIR) --fault tests/cases/scan_swap_si.tcl \
	  > $(LOG_DIR)/scan_shift_case.log 2>&1
	test $$(grep -c "^chain  [34] .* fail" $(LOG_DIR)/scan_shift_case.log) -eq 2

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/ferrara_lks.toml
CI_DIR         := $(BUILD_DIR)/ci
CI_CHECKS      := lock,design,bench,mutants,coverage
CI_PARTS       := function xcheck flow targets shift early

# Thread counts of the parts, which run side by side on six threads. The
# flow gets two, because placement spends its time in timing-driven buffering
# on one thread and was no faster with four. The sign-off function checks
# end before placement does. The early checks then take four, since with
# three they run the timing audits of the two modes one after the other.
CI_FLOW_THREADS     ?= 2
CI_FUNCTION_THREADS ?= 3
CI_EARLY_THREADS    ?= 4

# Yosys otherwise takes every core for its parallel passes
ci $(addprefix ci_,$(CI_PARTS)): export YOSYS_MAX_THREADS := 1

# Run one part with its output in CI_DIR/NAME.log and its verdict and time in
# CI_DIR/NAME.result: $(call ci_part,NAME,COMMAND)
define ci_part
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	printf "CI %-10s %s %6d s\n" $(1) $$verdict $$(( $$(date +%s) - start )) | tee $(CI_DIR)/$(1).result; \
	test $$verdict = PASS
endef

.PHONY: $(addprefix ci_,$(CI_PARTS))

# Every part runs, also when another fails; a part whose input failed counts
# as failed. The target fails at the end if any part did not pass.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --keep-going -j $(words $(CI_PARTS)) $(addprefix ci_,$(CI_PARTS)) || true; \
	passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  if grep -qs " PASS " $(CI_DIR)/$$part.result; then passed=$$((passed + 1)); continue; fi; \
	  failed=$$((failed + 1)); \
	  if [ -f $(CI_DIR)/$$part.result ]; then \
	    echo "CI $$part failed, last lines of $(CI_DIR)/$$part.log:"; \
	    tail -n 20 $(CI_DIR)/$$part.log; \
	  else \
	    echo "CI $$part NOT RUN, its input failed"; \
	  fi; \
	done; \
	echo "CI took $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off's lock, design and bench checks with mutants and coverage
ci_function:
	$(call ci_part,function,signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(CI_FUNCTION_THREADS) --out $(CI_DIR)/function)

# Four-state reset check
ci_xcheck:
	$(call ci_part,xcheck,scripts/xcheck_reset.sh)

# Flow through global placement and scan stitching
ci_flow:
	$(call ci_part,flow,YOSYS_MAX_THREADS=$(CI_FLOW_THREADS) $(MAKE) --no-print-directory NUM_THREADS=$(CI_FLOW_THREADS) $(BUILD_DIR)/3_2_stitch.odb)

ci_targets ci_shift ci_early: ci_flow

# Floorplan targets and SLVT share of the global placement, and the chains
# of the stitched one, one after the other; each runs whatever the others gave
ci_targets:
	$(call ci_part,targets,status=0; \
	  NUM_THREADS=1 CHECK_DB=$(BUILD_DIR)/3_1_gplace.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	  SLVT_INPUT=$(BUILD_DIR)/3_1_gplace.odb $(OPENROAD) scripts/slvt_share.tcl || status=1; \
	  NUM_THREADS=1 CHECK_DB=$(BUILD_DIR)/3_2_stitch.odb $(OPENROAD) scripts/check_scan.tcl || status=1; \
	  exit $$status)

# Shift through every chain of the stitched database
ci_shift:
	$(call ci_part,shift,scripts/scan_shift.sh --db $(BUILD_DIR)/3_2_stitch.odb --reports $(REPORT_DIR))

# Sign-off's early checks on the stitched placement
ci_early:
	$(call ci_part,early,signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_2_stitch.odb -j $(CI_EARLY_THREADS) --out $(CI_DIR)/early)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every stage from a clean checkout to the GDS, sign-off's whole run in both
# modes, and the project's own checks of what sign-off does not measure. Each
# own check runs even when sign-off or an earlier check fails; the target fails at the end
# if any did. Takes hours, so it runs outside CI.
# The second ECO round's database (8_final) is signed off, so make signoff runs every
# stage through the ECO round.
SIGNOFF_DB   ?= $(BUILD_DIR)/8_final.odb
SIGNOFF_SPEF ?= $(BUILD_DIR)/8_final.spef
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_CHECKS   := xcheck_reset scan_shift check_scan check_floorplan check_sources slvt_share clock_tree check_lef

.PHONY: signoff clock_tree_case macro_clock_taps rc_correlation $(addprefix own_,$(OWN_CHECKS))

signoff: $(SIGNOFF_DB) views
	@mkdir -p $(LOG_DIR)
	@passed=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOG_DIR)/signoff.log || passed=0; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory own_$$check > $(LOG_DIR)/own_$$check.log 2>&1 \
	    && echo "OWN $$check PASS" || { echo "OWN $$check FAIL, see $(LOG_DIR)/own_$$check.log"; failed="$$failed $$check"; }; \
	done; \
	test $$passed -eq 1 || echo "SIGNOFF run did not pass, see $(LOG_DIR)/signoff.log"; \
	test -z "$$failed" || echo "OWN CHECKS FAILED:$$failed"; \
	test $$passed -eq 1 -a -z "$$failed"

own_xcheck_reset:
	scripts/xcheck_reset.sh

own_scan_shift:
	scripts/scan_shift.sh --db $(SIGNOFF_DB) --reports $(REPORT_DIR)

own_check_scan:
	CHECK_DB=$(SIGNOFF_DB) $(OPENROAD) scripts/check_scan.tcl

own_check_floorplan:
	CHECK_DB=$(SIGNOFF_DB) $(OPENROAD) scripts/check_floorplan.tcl

own_check_sources: check_sources

own_slvt_share:
	SLVT_INPUT=$(SIGNOFF_DB) $(OPENROAD) scripts/slvt_share.tcl

own_check_lef: check_lef

own_clock_tree:
	CHECK_DB=$(SIGNOFF_DB) CHECK_SPEF=$(SIGNOFF_SPEF) REPORT_DIR=$(REPORT_DIR) $(OPENROAD) scripts/clock_tree.tcl

# Probe: macro clock taps that would bring the macro leads into their window
# on the routed database's extracted parasitics; a report, not a stage
macro_clock_taps: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD) scripts/macro_clock_taps.tcl 2>&1 | tee $(LOG_DIR)/macro_clock_taps.log

# Probe: per-layer wire RC of the flow's estimates (the platform's setRC.tcl)
# against the extraction of the routed database; a report, not a stage
rc_correlation: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(REPORT_DIR)
	python3 scripts/rc_correlation.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.spef \
	  $(FLOW_HOME)/platforms/asap7/setRC.tcl $(REPORT_DIR)/rc_correlation.txt

# The clock check must fail on a macro whose clock buffer hangs on the trunk
clock_tree_case: $(BUILD_DIR)/4_3_cts_repair.odb
	@mkdir -p $(LOG_DIR) $(CASE_DIR)
	CASE_DB=$(BUILD_DIR)/4_3_cts_repair.odb CASE_OUT=$(CASE_DIR)/clock_macro_late.odb \
	  $(OPENROAD) tests/cases/clock_macro_late.tcl 2>&1 | tee $(LOG_DIR)/clock_macro_late.log
	! CHECK_DB=$(CASE_DIR)/clock_macro_late.odb REPORT_DIR=$(CASE_DIR) $(OPENROAD) scripts/clock_tree.tcl \
	  > $(LOG_DIR)/clock_tree_case.log 2>&1
	grep "macro_lead_ff/g_bank\[0\].u_bank.u_ram_hi.u_macro .* FAIL" $(LOG_DIR)/clock_tree_case.log

# ------------------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

clean:
	rm -rf $(BUILD_DIR)
