# Batken-RDO build

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
PYTHON ?= python3

# Flow
# The platform sets DONT_USE_CELLS itself, so ours goes on make's command line. DFFHQx4 has no scan twin, and
# synthesis maps no scan flop or clock gate of its own. The later stages may size the scan flops that the flow
# puts in, since a context flop drives its four read muxes.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*
VERILOG_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
ORFS_CALL = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
            FLOW_VARIANT=$(FLOW_VARIANT) VERILOG_FILES="$(VERILOG_FILES)"
ORFS_SYNTH = $(ORFS_CALL) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS = $(ORFS_CALL) DONT_USE_CELLS="$(DONT_USE)"
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
COMMA = ,
RESULTS = $(WORK_HOME)/results/asap7/batken_rdo/$(FLOW_VARIANT)

# Stage inputs
# A stage runs again only when the content of its inputs, or of an earlier stage's, has changed.
SYNTH_INPUTS = $(VERILOG_FILES) constraints/batken_rdo_func.sdc
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/floorplan.py flow/post_floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS = flow/pins.tcl flow/lift_blockages.tcl flow/restore_blockages.tcl flow/post_skip_io.tcl flow/scan_stitch.tcl \
               flow/scan_settled_end.tcl flow/scan_enable_tree.tcl flow/fence_members.tcl flow/pre_detail_place.tcl flow/lift_fence.tcl \
               flow/restore_fence.tcl flow/fence_settle.tcl flow/post_detail_place.tcl
CTS_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/scan_restitch.tcl flow/scan_settled_end.tcl flow/fence_members.tcl flow/lift_fence.tcl flow/restore_fence.tcl flow/fence_settle.tcl flow/fence_strays.tcl flow/cross_hold.tcl constraints/batken_rdo_func.sdc constraints/batken_rdo_shift.sdc
ROUTE_INPUTS = flow/pre_global_route.tcl flow/fence_members.tcl flow/macro_edge_tracks.tcl
ECO_INPUTS = flow/eco.tcl flow/cross_hold.tcl flow/fence_members.tcl constraints/batken_rdo_func.sdc
FINAL_INPUTS = flow/pre_final_report.tcl flow/port_skew.tcl

.PHONY: synth floorplan place cts route eco final views write_views check_views check_view_sdc view_sums clean check_floorplan check_layout place_report hold_census clock_power eco_attempt eco_route_check layout_picture metal_picture FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

# Content keys
# Each key file is rewritten only when its hash changes, so its date marks the last change of content. A key covers
# the dont-use lists, the RTL file names, the stage's own files, its section of flow/config.mk and the key of the stage
# before. RTL names inside the checkout are hashed relative to it, so a checkout at another path keeps its keys.
KEY_VERILOG_FILES = $(patsubst $(CURDIR)/%,%,$(VERILOG_FILES))

define stage_key
$(STAMPS)/$(1).key: FORCE $(3)
	@mkdir -p $$(@D)
	@{ echo "$(SYNTH_DONT_USE) $(DONT_USE) $(KEY_VERILOG_FILES)"; sed -n '$(4)' flow/config.mk; cat $(2) /dev/null; cat $(3) 2>/dev/null; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_key,synth,$(SYNTH_INPUTS),,1$(COMMA)/^# Floorplan/p))
$(eval $(call stage_key,floorplan,$(FLOORPLAN_INPUTS),$(STAMPS)/synth.key,/^# Floorplan/$(COMMA)/^# Placement/p))
$(eval $(call stage_key,place,$(PLACE_INPUTS),$(STAMPS)/floorplan.key,/^# Placement/$(COMMA)/^# Clock tree/p))
$(eval $(call stage_key,cts,$(CTS_INPUTS),$(STAMPS)/place.key,/^# Clock tree/$(COMMA)/^# Routing/p))
$(eval $(call stage_key,route,$(ROUTE_INPUTS),$(STAMPS)/cts.key,/^# Routing/$(COMMA)$$$$p))
$(eval $(call stage_key,eco,$(ECO_INPUTS),$(STAMPS)/route.key,/^# ECO/$(COMMA)/^# Final/p))
$(eval $(call stage_key,final,$(FINAL_INPUTS),$(STAMPS)/eco.key,/^# Final/$(COMMA)$$$$p))

# Stages
$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.key $(STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.key $(STAMPS)/place.done
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# Detailed routing, and the ECO's sessions that route, run on ROUTE_NUM_CORES threads (flow/config.mk); the other
# steps keep NUM_CORES.
ROUTE_CORES = $(shell sed -n 's/^export ROUTE_NUM_CORES *= *//p' flow/config.mk)

$(STAMPS)/route.done: $(STAMPS)/route.key $(STAMPS)/cts.done
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The ECO reads the routed and filled database and leaves its result as the routed database that the final stage reads.
# Detailed routing of the repair gets three attempts, each logged; the pins that the router finds without access point
# go to the next attempt (flow/eco.tcl, route step). A second round repairs slew alone when the first one's routed result
# has a pin over its slew limit (flow/eco.tcl, head).
ECO_LOGS = $(WORK_HOME)/logs/asap7/batken_rdo/$(FLOW_VARIANT)
ECO_STEP = if {[catch {source $(CURDIR)/flow/eco.tcl} message]} {puts "ECO failed: $$message"; exit 1}; exit 0

# The route attempts on the repaired and unrouted database, as one shell command
ECO_ROUTE = if test -s $(RESULTS)/5_4_eco_placed.odb; then \
	  touch $(RESULTS)/5_4_eco_access.txt; \
	  for attempt in 1 2 3; do \
	    log=$(ECO_LOGS)/5_4_eco_route_$$attempt.log; \
	    echo "set ::batken_eco_step route; set ::batken_eco_attempt $$attempt; "'$(ECO_STEP)' \
	      | $(ORFS) NUM_CORES=$(ROUTE_CORES) GUI_TIMING=1 open_5_4_eco_placed.odb > $$log 2>&1; \
	    grep -h "^ECO\|Number of violations\|DRT-1231" $$log; \
	    test -s $(RESULTS)/5_4_eco.odb && break; \
	    sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log >> $(RESULTS)/5_4_eco_access.txt; \
	  done; \
	fi

$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/route.done
	rm -f $(RESULTS)/5_4_eco*.odb $(RESULTS)/5_4_eco_*.spef $(RESULTS)/5_4_eco_access.txt $(RESULTS)/5_4_eco_nets.txt \
	  $(RESULTS)/5_4_eco_slew.txt
	mkdir -p $(ECO_LOGS)
	for step in measure repair; do \
	  echo "set ::batken_eco_step $$step; "'$(ECO_STEP)' | $(ORFS) GUI_TIMING=1 open_5_3_fillcell.odb \
	    > $(ECO_LOGS)/5_4_eco_$$step.log 2>&1 || { tail -40 $(ECO_LOGS)/5_4_eco_$$step.log; exit 1; }; \
	  grep -h "^ECO" $(ECO_LOGS)/5_4_eco_$$step.log; \
	done
	$(ECO_ROUTE)
	test -s $(RESULTS)/5_4_eco.odb
	if test -s $(RESULTS)/5_4_eco_slew.txt && test "$$(cat $(RESULTS)/5_4_eco_slew.txt)" != 0; then \
	  mv $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_round1.odb; \
	  mv $(RESULTS)/5_4_eco_after.spef $(RESULTS)/5_4_eco_round1.spef; \
	  rm -f $(RESULTS)/5_4_eco_placed.odb $(RESULTS)/5_4_eco_access.txt $(RESULTS)/5_4_eco_slew.txt; \
	  if echo "set ::batken_eco_step unfill; set ::batken_eco_round 2; "'$(ECO_STEP)' \
	      | $(ORFS) open_5_4_eco_round1.odb > $(ECO_LOGS)/5_4_eco_unfill_2.log 2>&1 \
	    && echo "set ::batken_eco_step repair; set ::batken_eco_round 2; "'$(ECO_STEP)' \
	      | $(ORFS) GUI_TIMING=1 open_5_4_eco_round1_unfilled.odb > $(ECO_LOGS)/5_4_eco_repair_2.log 2>&1; then \
	    grep -h "^ECO" $(ECO_LOGS)/5_4_eco_unfill_2.log $(ECO_LOGS)/5_4_eco_repair_2.log; \
	    $(subst _route_,_route_2_,$(ECO_ROUTE)); \
	  else \
	    tail -20 $(ECO_LOGS)/5_4_eco_unfill_2.log $(ECO_LOGS)/5_4_eco_repair_2.log; \
	  fi; \
	  test -s $(RESULTS)/5_4_eco.odb || { echo "ECO round 2: no routed result; round 1's database passes on"; \
	    cp $(RESULTS)/5_4_eco_round1.odb $(RESULTS)/5_4_eco.odb; }; \
	  test -s $(RESULTS)/5_4_eco_after.spef || cp $(RESULTS)/5_4_eco_round1.spef $(RESULTS)/5_4_eco_after.spef; \
	fi
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	touch $@

# The port register skew trim (flow/port_skew.tcl) writes the routed database that the final report reads, from the ECO's
# result each time, so the stage can run again.
$(STAMPS)/final.done: $(STAMPS)/final.key $(STAMPS)/eco.done
	BATKEN_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) RESULTS=$(RESULTS) openroad -no_init -threads 4 -exit flow/port_skew.tcl \
	  > $(ECO_LOGS)/5_5_port_skew.log 2>&1 || { tail -20 $(ECO_LOGS)/5_5_port_skew.log; exit 1; }
	grep -h "^Port skew" $(ECO_LOGS)/5_5_port_skew.log
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# Floorplan and scan targets on the placed design
check_floorplan: place
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --odb $(RESULTS)/3_place.odb \
	  --floorplan-odb $(RESULTS)/2_floorplan.odb

# Layout targets that the sign-off command leaves to us, on the final database unless LAYOUT_ODB names another.
# SPEF_DIR may name the sign-off run's parasitics folder, and LAYOUT_CORNERS the corners (default SS and FF).
LAYOUT_ODB ?= $(RESULTS)/6_final.odb
check_layout: $(if $(filter $(RESULTS)/6_final.odb,$(LAYOUT_ODB)),final)
	$(PYTHON) scripts/check_layout.py --odb $(LAYOUT_ODB) $(if $(SPEF_DIR),--spef-dir $(SPEF_DIR)) \
	  $(if $(LAYOUT_CORNERS),--corners $(LAYOUT_CORNERS))

# Cells by unit, Vt mix, densities and worst paths of the placed design
place_report: place
	echo "source $(CURDIR)/flow/report_place.tcl" | $(ORFS) GUI_TIMING=1 open_3_place.odb \
	  | tee $(WORK_HOME)/reports/asap7/batken_rdo/$(FLOW_VARIANT)/place_report.txt

# Hold buffers by unit and kind of endpoint, on the routed database unless HOLD_CENSUS_ODB names another
# The report is written first and shown afterwards, so that a failed census fails the target.
HOLD_CENSUS_ODB ?= $(RESULTS)/5_route.odb
HOLD_CENSUS_REPORT = $(WORK_HOME)/reports/asap7/batken_rdo/$(FLOW_VARIANT)/hold_census.txt
hold_census: $(if $(filter $(RESULTS)/5_route.odb,$(HOLD_CENSUS_ODB)),route)
	mkdir -p $(dir $(HOLD_CENSUS_REPORT))
	echo 'if {[catch {source $(CURDIR)/scripts/hold_census.tcl} message]} {puts "Hold census failed: $$message"; exit 1}; exit 0' \
	  | $(ORFS) GUI_TIMING=0 RESULTS_DIR=$(abspath $(dir $(HOLD_CENSUS_ODB))) open_$(notdir $(HOLD_CENSUS_ODB)) \
	  > $(HOLD_CENSUS_REPORT); status=$$?; cat $(HOLD_CENSUS_REPORT); exit $$status

# Power of the clock cells by kind, on the final database unless CLOCK_POWER_ODB names another (scripts/clock_power.tcl)
CLOCK_POWER_ODB ?= $(RESULTS)/6_final.odb
CLOCK_POWER_REPORT = $(WORK_HOME)/reports/asap7/batken_rdo/$(FLOW_VARIANT)/clock_power.txt
clock_power: $(if $(filter $(RESULTS)/6_final.odb,$(CLOCK_POWER_ODB)),final)
	mkdir -p $(dir $(CLOCK_POWER_REPORT))
	echo 'if {[catch {source $(CURDIR)/scripts/clock_power.tcl} message]} {puts "Clock power failed: $$message"; exit 1}; exit 0' \
	  | $(ORFS) GUI_TIMING=1 RESULTS_DIR=$(abspath $(dir $(CLOCK_POWER_ODB))) open_$(notdir $(CLOCK_POWER_ODB)) \
	  > $(CLOCK_POWER_REPORT).log 2>&1; status=$$?; sed -n '/^Clock cells\|^  \|^Clock power failed/p' $(CLOCK_POWER_REPORT).log \
	  > $(CLOCK_POWER_REPORT); cat $(CLOCK_POWER_REPORT); exit $$status

# A real run of one of the ECO stage's later route attempts (flow/eco.tcl, route step) on a copy of the repaired and
# unrouted database that the ECO stage left (5_4_eco_placed.odb), in a work folder of its own. The stage takes these
# attempts only when the one before stopped. ECO_ATTEMPT=3 takes the wires off every signal and clock net; ECO_ATTEMPT=2
# routes again the nets of the pins that the file ECO_ACCESS_PINS lists (one pin a line, as DRT-1231 prints it), and
# with no file it does what attempt 3 does. The target fails unless the routed database is written.
ECO_ATTEMPT ?= 3
ECO_ACCESS_PINS ?=
ECO_ATTEMPT_HOME ?= $(CURDIR)/build/eco_attempt_$(ECO_ATTEMPT)
ECO_ATTEMPT_RESULTS = $(ECO_ATTEMPT_HOME)/results/asap7/batken_rdo/$(FLOW_VARIANT)
ECO_ATTEMPT_LOG = $(ECO_ATTEMPT_HOME)/5_4_eco_route_$(ECO_ATTEMPT).log
eco_attempt:
	test -s $(RESULTS)/5_4_eco_placed.odb
	rm -rf $(ECO_ATTEMPT_RESULTS) $(ECO_ATTEMPT_LOG)
	mkdir -p $(ECO_ATTEMPT_RESULTS)
	cp $(RESULTS)/5_4_eco_placed.odb $(RESULTS)/5_1_grt.sdc $(ECO_ATTEMPT_RESULTS)/
	$(if $(ECO_ACCESS_PINS),cp $(ECO_ACCESS_PINS),touch) $(ECO_ATTEMPT_RESULTS)/5_4_eco_access.txt
	echo "set ::batken_eco_step route; set ::batken_eco_attempt $(ECO_ATTEMPT); "'$(ECO_STEP)' \
	  | $(subst WORK_HOME=$(WORK_HOME),WORK_HOME=$(ECO_ATTEMPT_HOME),$(ORFS)) NUM_CORES=$(ROUTE_CORES) GUI_TIMING=1 open_5_4_eco_placed.odb \
	  > $(ECO_ATTEMPT_LOG) 2>&1; status=$$?; \
	grep -h "^ECO\|Number of violations\|DRT-1231" $(ECO_ATTEMPT_LOG); \
	test $$status -eq 0 && test -s $(ECO_ATTEMPT_RESULTS)/5_4_eco.odb

# The route step's verdict on what the router left, with the router stubbed out (tests/eco/route_check.tcl), on a copy of the
# repaired database. ECO_TCL names the route step's file.
ECO_TCL ?= $(CURDIR)/flow/eco.tcl
ECO_CHECK_HOME ?= $(CURDIR)/build/eco_route_check
ECO_CHECK_RESULTS = $(ECO_CHECK_HOME)/results/asap7/batken_rdo/$(FLOW_VARIANT)
eco_route_check:
	test -s $(RESULTS)/5_4_eco_placed.odb
	rm -rf $(ECO_CHECK_RESULTS) $(ECO_CHECK_HOME)/route_check.log
	mkdir -p $(ECO_CHECK_RESULTS)
	cp $(RESULTS)/5_4_eco_placed.odb $(RESULTS)/5_1_grt.sdc $(ECO_CHECK_RESULTS)/
	echo 'set ::batken_eco_tcl $(ECO_TCL); source $(CURDIR)/tests/eco/route_check.tcl' \
	  | $(subst WORK_HOME=$(WORK_HOME),WORK_HOME=$(ECO_CHECK_HOME),$(ORFS)) GUI_TIMING=1 open_5_4_eco_placed.odb \
	  > $(ECO_CHECK_HOME)/route_check.log 2>&1; status=$$?; \
	grep -h "^ECO" $(ECO_CHECK_HOME)/route_check.log; \
	grep -q "^ECO route check: PASS" $(ECO_CHECK_HOME)/route_check.log && test $$status -eq 0

# Final layout pictures: cells by unit with the macros, keep-out and context fence, and M2 to M4 of the final GDS
layout_picture: final
	PICTURE_WIDTH=740 $(PYTHON) flow/picture.py $(RESULTS)/6_final.odb $(CURDIR)/build/layout.png

metal_picture: final
	klayout -zz -r flow/layout_picture.py -rd gds=$(RESULTS)/6_final.gds -rd png=$(CURDIR)/build/metal.png

# Hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode and corner
VIEWS ?= $(CURDIR)/build/views

views: final
	$(MAKE) --no-print-directory write_views

# Each corner and mode gets a session of its own. With several corners loaded, write_timing_model gives the fast
# model the slow clock to output, and an SDC whose budgets count from a reference pin can't be read over another.
# The typical corner's Liberty list is the platform's, named on the command line for this target alone.
write_views:
	rm -rf $(VIEWS)
	for corner in slow typical fast; do \
	  for mode in func shift; do \
	    echo 'if {[catch {source $(CURDIR)/flow/views.tcl} message]} {puts "views failed: $$message"; exit 1}; exit 0' \
	      | $(ORFS) GUI_TIMING=0 CORNERS=$$corner VIEWS_MODE=$$mode VIEWS_DIR=$(VIEWS) \
	        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' open_6_final.odb || exit 1; \
	    test -s $(VIEWS)/batken_rdo_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	  test -s $(VIEWS)/batken_rdo_$$corner.lib || exit 1; \
	done

# Checks of the views, which build them only when VIEWS is the default folder. check_views opens each view in a reader
# other than its writer; check_view_sdc times the netlist and SPEF with the project SDC and with the delivered SDC of
# each mode and corner, four sessions at a time. Both run, and the target fails if either did.
VIEWS_BUILT = $(if $(filter $(CURDIR)/build/views,$(VIEWS)),views)

check_views: $(VIEWS_BUILT)
	status=0; \
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --odb $(RESULTS)/6_final.odb --work $(WORK_HOME)/check_views || status=1; \
	$(MAKE) --no-print-directory check_view_sdc VIEWS=$(VIEWS) || status=1; \
	exit $$status

check_view_sdc: $(VIEWS_BUILT)
	$(PYTHON) scripts/check_view_sdc.py --views $(VIEWS) --work $(WORK_HOME)/check_view_sdc

# Size and SHA-256 of each view, for the release notes
view_sums: $(VIEWS_BUILT)
	test -n "$$(ls $(VIEWS))"
	cd $(VIEWS) && for view in *; do \
	  printf '%-30s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1) || exit 1; \
	done

# Model, cases and own checks
cases:
	$(PYTHON) scripts/check_model.py
	$(PYTHON) scripts/gen_cases.py

xprop:
	./scripts/run_xprop.sh

probe:
	./scripts/run_probe.sh

# Scan shift through every chain of the final netlist, or of another netlist or database (.odb) named by NETLIST
NETLIST ?= $(RESULTS)/6_final.v

scan_sim:
	$(PYTHON) scripts/scan_shift_sim.py $(NETLIST)

# Sign-off
# Sign-off runs up to 12 of its checks at a time (-j) on this 15-core machine.
SIGNOFF_JOBS ?= 12
SIGNOFF = signoff run signoff/batken_rdo.toml -j $(SIGNOFF_JOBS)

function_checks:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

early: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/early

# The own scripts run even when the sign-off run fails, and the target fails if either did.
signoff: final
	status=0; \
	$(SIGNOFF) --out build/signoff/batken_rdo || status=1; \
	$(MAKE) -k xprop probe scan_sim check_floorplan check_layout SPEF_DIR=build/signoff/batken_rdo/parasitics || status=1; \
	exit $$status

# CI: function checks, own checks, the flow through placement, the early run and the floorplan check. The function
# checks and the flow run side by side: synthesis is mostly on one thread, and the placer on eight.
test:
	$(MAKE) -j2 test_function test_flow

# Each side runs serially inside (-j1): the flow's own make must take its steps in order.
test_function:
	$(MAKE) -j1 function_checks
	$(PYTHON) scripts/check_model.py
	$(MAKE) -j1 xprop probe

test_flow:
	$(MAKE) -j1 place
	$(MAKE) -j1 early
	$(MAKE) -j1 check_floorplan

ci: test

.PHONY: cases xprop probe scan_sim function_checks early signoff test test_function test_flow ci

clean:
	rm -rf $(WORK_HOME)
