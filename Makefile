SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/louth_beq
NUM_CORES ?= 8
LANES ?=
RTL ?= $(sort $(wildcard rtl/*.sv rtl/*/*.sv))
SDC ?= flow/constraints/louth_beq.func.sdc

BLOCK = flow/louth_beq
CONFIG = $(BLOCK)/config.mk
FLOW_LIB = $(sort $(wildcard flow/lib/*.tcl))
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/results/ihp-sg13g2/louth_beq/base
LOGS = $(BUILD)/logs/ihp-sg13g2/louth_beq/base
REPORTS = $(BUILD)/reports/ihp-sg13g2/louth_beq/base
PYTHON = python3
STAMP = $(PYTHON) flow/scripts/stamp.py

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(CONFIG)) \
  WORK_HOME=$(abspath $(BUILD)) \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(RTL))" \
  SDC_FILE=$(abspath $(SDC)) \
  $(if $(LANES),LANES=$(LANES))

# Settings that ORFS derives from the block's config.mk
orfs_value = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# Runs a stage and appends its wall time to the runtime record.
define timed
	@start=$$(date +%s); $(2); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s$$( [ $$status = 0 ] || echo ' failed')" >> $(BUILD)/runtime.txt; \
	exit $$status
endef

.PHONY: all synth floorplan place place-report ci lanes clean FORCE \
  test model-test function fourstate lanes-bench ci-place place-checks early
all: place-report

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
place-report: $(STAMPS)/place-report.done
ci: place-report

# Each stage reruns only when the content of its inputs changes. stamp.py
# hashes them and rewrites the stamp only on a change, so a new date alone
# reruns nothing.

# SYNTHESIS
$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(RTL) $(SDC) $(CONFIG)#SETUP,SYNTHESIS -- LANES=$(LANES) $(FLOW_HOME)

# The SDC is first read on the synthesized netlist and written back without
# whatever matched nothing, so that log is the one to search.
$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	@test -n "$(RTL)" || { echo "no RTL files"; exit 1; }
	$(call timed,synth,$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	@! grep -hE "STA-[0-9]+\].*(not found|no valid objects)" $(LOGS)/1_synth.log \
	  || { echo "constraints match nothing, see $(LOGS)/1_synth.log"; exit 1; }
	$(PYTHON) flow/scripts/count_cells.py $(RESULTS)/1_2_yosys.v --liberty $(call orfs_value,LIB_FILES) \
	  --output $(BUILD)/cells.json
	$(PYTHON) flow/scripts/floorplan_size.py $(BUILD)/cells.json --output $(BUILD)/floorplan_area.mk
	@touch $@

# FLOORPLAN
FLOORPLAN_SCRIPTS = $(BLOCK)/floorplan.tcl $(BLOCK)/scan.tcl $(BLOCK)/pdn.tcl \
  $(BLOCK)/grid_finish.tcl $(BLOCK)/fastroute.tcl $(FLOW_LIB)

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.done FORCE
	@$(STAMP) $@ $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(BUILD)/floorplan_area.mk \
	  $(CONFIG)#SETUP,FLOORPLAN $(FLOORPLAN_SCRIPTS) -- $(FLOW_HOME)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	$(call timed,floorplan,$(ORFS) do-floorplan)
	@touch $@

# PLACEMENT
$(STAMPS)/place.sha: $(STAMPS)/floorplan.done FORCE
	@$(STAMP) $@ $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc \
	  $(CONFIG)#SETUP,PLACEMENT $(BLOCK)/global_place_setup.tcl $(BLOCK)/place_setup.tcl \
	  $(BLOCK)/detail_place_setup.tcl flow/lib/padding.tcl flow/lib/channels.tcl flow/lib/units.tcl \
	  flow/lib/port_registers.tcl -- $(FLOW_HOME)

$(STAMPS)/place.done: $(STAMPS)/place.sha
	$(call timed,place,$(ORFS) do-place)
	@touch $@

$(STAMPS)/place-report.sha: $(STAMPS)/place.done FORCE
	@$(STAMP) $@ $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(BLOCK)/place_report.tcl \
	  $(BLOCK)/layout_image.tcl $(FLOW_LIB)

# The report runs ORFS's loader outside ORFS, with the corners that ORFS uses.
REPORT_ENV = SCRIPTS_DIR=$(FLOW_HOME)/scripts PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  RESULTS_DIR=$(abspath $(RESULTS)) REPORTS_DIR=$(abspath $(REPORTS)) FLOW_LIB_DIR=$(abspath flow/lib) \
  OPENROAD_HIERARCHICAL=0 CORNERS="slow fast" SLOW_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
  FAST_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)"

$(STAMPS)/place-report.done: $(STAMPS)/place-report.sha
	$(call timed,place-report,$(REPORT_ENV) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  $(BLOCK)/place_report.tcl 2>&1 | tee $(LOGS)/place_report.log)
	QT_QPA_PLATFORM=offscreen ODB_FILE=$(RESULTS)/3_place.odb IMAGE_FILE=$(BUILD)/louth_beq_placed.png \
	  FLOW_LIB_DIR=flow/lib openroad -gui -no_splash $(BLOCK)/layout_image.tcl > $(LOGS)/layout_image.log 2>&1
	@test -s $(BUILD)/louth_beq_placed.png
	@touch $@

# SCAN AND CLOCK TREE
# Scan stitching, the clk trunk and the tree builder run in the hook ahead of the tree
# (cts_setup.tcl), the SRAM clock pins and timing repair in the hook after it.
.PHONY: cts scan-shift
cts: $(STAMPS)/cts.done

CTS_SCRIPTS = $(BLOCK)/cts_setup.tcl $(BLOCK)/scan_stitch.tcl $(BLOCK)/clock.tcl \
  $(BLOCK)/cts_repair.tcl flow/lib/padding.tcl flow/lib/units.tcl flow/lib/channels.tcl

$(STAMPS)/cts.sha: $(STAMPS)/place.done FORCE
	@$(STAMP) $@ $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(SDC) "$(CONFIG)#SETUP,CLOCK TREE" \
	  $(CTS_SCRIPTS) scripts/clock_report.tcl -- $(FLOW_HOME)

# Skew and insertion are judged at both corners, one session each.
$(STAMPS)/cts.done: $(STAMPS)/cts.sha
	$(call timed,cts,$(ORFS) do-cts)
	CLOCK_REPORT_DB=$(RESULTS)/4_cts.odb CLOCK_REPORT_SDC=$(SDC) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -no_splash scripts/clock_report.tcl 2>&1 | tee $(REPORTS)/clock_report.txt
	@touch $@

# The chains are traced and shifted on the netlist written from the tree's database.
scan-shift: $(STAMPS)/cts.done
	openroad -exit -no_init -no_splash <(echo "read_db $(RESULTS)/4_cts.odb; \
	  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} \
	  $(RESULTS)/4_cts.v") > $(LOGS)/4_cts_verilog.log
	$(PYTHON) scripts/scan_shift.py $(RESULTS)/4_cts.v --work $(BUILD)/scan_shift | tee $(REPORTS)/scan_shift.txt

# ROUTING AND FINISH
# Global routing runs route_global.tcl on ORFS's loader. The clock trunk is then routed on
# its own (route_trunk.tcl), and the other nets around it (route_detail.tcl). The nets in
# the markers are routed again by route_repair.tcl, and the route ECO writes 5_2_route.odb
# for fill, the final report and the GDS (ORFS's steps).
.PHONY: route global-route trunk-route detail-route route-repair route-eco finish routed-checks routed-rules routed-rule-faults \
  routed-floorplan eco
route: $(STAMPS)/route-eco.done
global-route: $(STAMPS)/grt.done
trunk-route: $(STAMPS)/trunk.done
detail-route: $(STAMPS)/drt.done
route-repair: $(STAMPS)/route-repair.done
route-eco: $(STAMPS)/route-eco.done
finish: $(STAMPS)/finish.done

ROUTE_SCRIPTS = $(BLOCK)/route_global.tcl flow/lib/padding.tcl flow/lib/units.tcl flow/lib/trunk_guides.tcl
TRUNK_ROUTE = flow/lib/trunk_route.tcl flow/lib/trunk_guides.tcl flow/lib/units.tcl
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

$(STAMPS)/grt.sha: $(STAMPS)/cts.done FORCE
	@$(STAMP) $@ $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc "$(CONFIG)#SETUP,ROUTING" $(ROUTE_SCRIPTS) \
	  -- $(FLOW_HOME)

# Global routing stops on any overflow, so detailed routing starts only without it.
$(STAMPS)/grt.done: $(STAMPS)/grt.sha
	$(call timed,global-route,$(call ORFS_RUN,$(BLOCK)/route_global.tcl,5_1_grt))
	@test -s $(RESULTS)/5_1_grt.odb
	openroad -python -exit scripts/guide_check.py $(RESULTS)/5_1_grt.odb --report $(BUILD)/guide_report.txt
	@touch $@

$(STAMPS)/trunk.sha: $(STAMPS)/grt.done FORCE
	@$(STAMP) $@ $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc "$(CONFIG)#SETUP,CLOCK TREE,DETAILED ROUTE" \
	  $(BLOCK)/route_trunk.tcl $(TRUNK_ROUTE) -- $(FLOW_HOME)

$(STAMPS)/trunk.done: $(STAMPS)/trunk.sha
	$(call timed,trunk-route,$(call ORFS_RUN,$(BLOCK)/route_trunk.tcl,5_1_trunk))
	@test -s $(RESULTS)/5_1_trunk.odb
	openroad -python -exit scripts/rule_check.py $(RESULTS)/5_1_trunk.odb --report $(BUILD)/rule_report_trunk.txt
	@touch $@

$(STAMPS)/drt.sha: $(STAMPS)/trunk.done FORCE
	@$(STAMP) $@ $(RESULTS)/5_1_trunk.odb $(RESULTS)/5_1_grt.sdc "$(CONFIG)#SETUP,CLOCK TREE,DETAILED ROUTE" \
	  $(BLOCK)/route_detail.tcl $(TRUNK_ROUTE) -- $(FLOW_HOME)

$(STAMPS)/drt.done: $(STAMPS)/drt.sha
	$(call timed,detail-route,$(call ORFS_RUN,$(BLOCK)/route_detail.tcl,5_2_route))
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	cp $(REPORTS)/5_route_drc.rpt $(REPORTS)/5_route_drc_drt.rpt
	@touch $@

$(STAMPS)/route-repair.sha: $(STAMPS)/drt.done FORCE
	@$(STAMP) $@ $(RESULTS)/5_2_route_drt.odb $(REPORTS)/5_route_drc_drt.rpt "$(CONFIG)#SETUP,CLOCK TREE,DETAILED ROUTE,ROUTE REPAIR" \
	  $(BLOCK)/route_repair.tcl flow/lib/padding.tcl $(TRUNK_ROUTE) -- $(FLOW_HOME)

$(STAMPS)/route-repair.done: $(STAMPS)/route-repair.sha
	$(call timed,route-repair,$(call ORFS_RUN,$(BLOCK)/route_repair.tcl,5_2_1_route_repair))
	@touch $@

$(STAMPS)/route-eco.sha: $(STAMPS)/route-repair.done FORCE
	@$(STAMP) $@ $(RESULTS)/5_2_route_repair.odb $(RESULTS)/5_1_grt.sdc "$(CONFIG)#SETUP,CLOCK TREE,ROUTING,DETAILED ROUTE,ROUTE REPAIR,ROUTE ECO" \
	  $(BLOCK)/route_extract.tcl $(BLOCK)/route_eco.tcl flow/lib/padding.tcl flow/lib/parasitics.tcl $(TRUNK_ROUTE) -- $(FLOW_HOME)

$(STAMPS)/route-eco.done: $(STAMPS)/route-eco.sha
	$(call timed,route-extract,$(call ORFS_RUN,$(BLOCK)/route_extract.tcl,5_2_2_route_extract))
	$(call timed,route-eco,$(call ORFS_RUN,$(BLOCK)/route_eco.tcl,5_2_3_route_eco))
	@test -s $(RESULTS)/5_2_route.odb
	@touch $@

$(STAMPS)/finish.sha: $(STAMPS)/route-eco.done FORCE
	@$(STAMP) $@ $(RESULTS)/5_2_route.odb "$(CONFIG)#SETUP,FINISH" $(BLOCK)/layout_image.tcl -- $(FLOW_HOME)

$(STAMPS)/finish.done: $(STAMPS)/finish.sha
	$(call timed,finish,$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report)
	$(call timed,gds,$(ORFS) do-gds)
	QT_QPA_PLATFORM=offscreen ODB_FILE=$(RESULTS)/6_final.odb IMAGE_FILE=$(BUILD)/louth_beq_routed.png \
	  FLOW_LIB_DIR=flow/lib openroad -gui -no_splash $(BLOCK)/layout_image.tcl > $(LOGS)/layout_image_routed.log 2>&1
	@test -s $(BUILD)/louth_beq_routed.png
	@touch $@

# The checks on the routed database. make -k runs each after a failure of another.
ROUTED_CHECKS = routed-rules routed-rule-faults routed-floorplan guide-faults
routed-checks: $(ROUTED_CHECKS)

# The trunk guides of the global route, with a trunk guide moved to Metal3
.PHONY: guide-faults
guide-faults: $(STAMPS)/grt.done
	$(PYTHON) $(FAULTS)/expect_failure.py --fault $(FAULTS)/trunk_guide_on_metal3.tcl --database $(RESULTS)/5_1_grt.odb \
	  --work $(BUILD)/faults --says "FAIL  trunk_guides_low" -- openroad -python -exit scripts/guide_check.py {database} \
	  --report $(BUILD)/faults/guide_report_metal3.txt

routed-rules: $(STAMPS)/eco.done
	openroad -python -exit scripts/rule_check.py $(ECO_RESULTS)/6_final.odb --routed --report $(BUILD)/rule_report.txt

routed-rule-faults: $(STAMPS)/eco.done
	$(PYTHON) $(FAULTS)/expect_failure.py --fault $(FAULTS)/unroute_trunk_net.tcl --database $(ECO_RESULTS)/6_final.odb \
	  --work $(BUILD)/faults --says "carry no wire" -- openroad -python -exit scripts/rule_check.py {database} --routed \
	  --report $(BUILD)/faults/rule_report_unrouted.txt
	$(PYTHON) $(FAULTS)/expect_failure.py --fault $(FAULTS)/gate_net_on_metal2.tcl --database $(ECO_RESULTS)/6_final.odb \
	  --work $(BUILD)/faults --says "FAIL  clock_trunk" -- openroad -python -exit scripts/rule_check.py {database} \
	  --routed --report $(BUILD)/faults/rule_report_gate_net.txt

routed-floorplan: $(STAMPS)/eco.done
	openroad -python -exit scripts/check_floorplan.py $(ECO_RESULTS)/6_final.odb --routed --cells $(BUILD)/cells.json
	$(PYTHON) $(FAULTS)/expect_failure.py --fault $(FAULTS)/trunk_out_of_strip.tcl --database $(ECO_RESULTS)/6_final.odb \
	  --says "FAIL  strip_cells" -- openroad -python -exit scripts/check_floorplan.py {database} --routed \
	  --cells $(BUILD)/cells.json

# An ECO on the routed database, as its own ORFS variant, whose final report and GDS are
# ORFS's. Its database is the one that `signoff run` judges and that is handed over.
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/louth_beq/eco
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.sha: $(STAMPS)/finish.done FORCE
	@$(STAMP) $@ $(RESULTS)/6_final.odb "$(CONFIG)#SETUP,CLOCK TREE,ROUTING,DETAILED ROUTE,ROUTE REPAIR,ROUTE ECO,FINISH,ECO" \
	  $(BLOCK)/eco.tcl flow/lib/padding.tcl flow/lib/parasitics.tcl $(TRUNK_ROUTE) -- $(FLOW_HOME)

$(STAMPS)/eco.done: $(STAMPS)/eco.sha
	$(call timed,eco,$(call ORFS_RUN,$(BLOCK)/eco.tcl,eco) FLOW_VARIANT=eco ECO_SOURCE=$(abspath $(RESULTS)))
	@test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	@touch $@

# HAND-OFF VIEWS
# Each Liberty view is written in a session with only its own corner loaded, from the
# functional SDC without its driving cell: write_timing_model would count that cell's
# delay into every arc of the clock port.
VIEWS = $(BUILD)/views
# Each view corner with the sign-off run's name for it
VIEW_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
view_corners = $(foreach pair,$(VIEW_CORNERS),$(word 1,$(subst :, ,$(pair))))
VIEW_SIGNOFF = $(SIGNOFF_OUT)
signoff_spefs = $(foreach pair,$(VIEW_CORNERS),$(VIEW_SIGNOFF)/parasitics/$(word 2,$(subst :, ,$(pair))).spef)
VIEW_RULES = $(BUILD)/rule_report.txt
VIEW_FILES = louth_beq.gds louth_beq.lef louth_beq.v louth_beq_power.v louth_beq.func.sdc louth_beq.shift.sdc \
  $(foreach corner,$(view_corners),louth_beq_$(corner).lib louth_beq_$(corner).spef) louth_beq_rule_report.txt
# The model writer leaves out the derates, so every input check of each model is moved by the
# derate's share, timed in the view session. hresetn's hold arc against clk stays as written,
# because the SDC sets the hold of that crossing false and gives no derated figure for it.
VIEW_UNDERATED_ARCS = hresetn:clk:hold
.PHONY: views views-checks model-check abstract-check
views: $(STAMPS)/views.done

# The sign-off run's parasitics are taken only if its report names this very database by
# checksum. Otherwise each corner is extracted with OpenRCX.
$(STAMPS)/views.done: $(STAMPS)/eco.done $(BLOCK)/views.tcl $(BLOCK)/view_sdc.tcl flow/lib/reserved_tracks.tcl \
  scripts/model_derate.py $(SDC) flow/constraints/louth_beq.shift.sdc $(wildcard $(VIEW_RULES))
	@mkdir -p $(VIEWS) $(STAMPS)
	@test -s $(VIEW_RULES) || { echo "no rule report in $(BUILD): run make routed-rules first"; exit 1; }
	@grep -qx "INFO  database: $(abspath $(ECO_RESULTS))/6_final.odb" $(VIEW_RULES) && test $(VIEW_RULES) -nt $(ECO_RESULTS)/6_final.odb \
	  || { echo "$(VIEW_RULES) is not the report of $(ECO_RESULTS)/6_final.odb: run make routed-rules again"; exit 1; }
	@grep -q "^rule check: " $(VIEW_RULES) || { echo "$(VIEW_RULES) has no verdict line"; exit 1; }
	cp $(VIEW_RULES) $(VIEWS)/louth_beq_rule_report.txt
	database=$$(sha256sum < $(ECO_RESULTS)/6_final.odb | cut -c1-64); \
	if $(PYTHON) -c "import json, sys; inputs = json.load(open(sys.argv[1]))['inputs']; \
	    sys.exit(sys.argv[2] not in [value for key, value in inputs.items() if key.endswith('/6_final.odb')])" \
	    $(VIEW_SIGNOFF)/report.json $$database 2>/dev/null \
	  && $(foreach spef,$(signoff_spefs),test -s $(spef) &&) true; then \
	  echo "parasitics from the sign-off run in $(abspath $(VIEW_SIGNOFF))" > $(VIEWS)/parasitics.txt; \
	else \
	  echo "parasitics extracted by OpenRCX with the platform's rules" > $(VIEWS)/parasitics.txt; \
	fi
	cat $(VIEWS)/parasitics.txt
	grep -v '^set_driving_cell' $(SDC) > $(VIEWS)/louth_beq.views.sdc
	@! grep -q set_driving_cell $(VIEWS)/louth_beq.views.sdc
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; spef=; \
	  grep -q "sign-off run" $(VIEWS)/parasitics.txt && spef=$(abspath $(VIEW_SIGNOFF))/parasitics/$${pair#*:}.spef; \
	  rm -f $(VIEWS)/louth_beq_$$corner.lib; \
	  $(call ORFS_RUN,$(BLOCK)/views.tcl,views_$$corner) FLOW_VARIANT=eco CORNERS=$$corner VIEWS_DIR=$(abspath $(VIEWS)) \
	    VIEW_SPEF=$$spef || exit 1; \
	  $(PYTHON) scripts/model_derate.py $(VIEWS)/underated_$$corner.lib $(VIEWS)/derate_$$corner.tsv \
	    $(VIEWS)/louth_beq_$$corner.lib $(addprefix --keep ,$(VIEW_UNDERATED_ARCS)) || exit 1; \
	done
	for mode in func shift; do \
	  $(call ORFS_RUN,$(BLOCK)/view_sdc.tcl,views_sdc_$$mode) FLOW_VARIANT=eco CORNERS=typ VIEWS_DIR=$(abspath $(VIEWS)) \
	    VIEW_SDC_IN=$(abspath flow/constraints)/louth_beq.$$mode.sdc VIEW_SDC_OUT=$(abspath $(VIEWS))/louth_beq.$$mode.sdc \
	    || exit 1; \
	done
	@! grep -q "^source" $(VIEWS)/louth_beq.func.sdc $(VIEWS)/louth_beq.shift.sdc
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/louth_beq.gds
	@for view in $(VIEW_FILES); do \
	  test -s $(VIEWS)/$$view || { echo "view $$view is missing"; exit 1; }; \
	done
	commit=$$(git rev-parse HEAD) && changed=$$(git status --porcelain --untracked-files=no | wc -l) && { \
	  echo "commit $$commit"; \
	  echo "modified $$changed tracked files against the commit"; \
	  echo "database $$(sha256sum < $(ECO_RESULTS)/6_final.odb | cut -c1-64) $(abspath $(ECO_RESULTS))/6_final.odb"; \
	  cat $(VIEWS)/parasitics.txt; \
	  cd $(VIEWS) && sha256sum $(VIEW_FILES); } > $(VIEWS)/louth_beq.manifest
	cat $(VIEWS)/louth_beq.manifest
	cat $(foreach corner,$(view_corners),$(VIEWS)/timing_$(corner).txt)
	@touch $@

# Each check first meets a planted fault in a copy of the views, which it must fail, and then
# judges the views themselves. Run with make -k to see both checks whatever the first gives.
VIEWS_CHECKS = model-check abstract-check
views-checks: $(VIEWS_CHECKS)

model-check: $(STAMPS)/views.done
	$(PYTHON) $(FAULTS)/model_fault.py $(VIEWS) $(BUILD)/faults/model_views
	MODEL_CHECK_VIEWS=$(BUILD)/faults/model_views MODEL_CHECK_WORK=$(BUILD)/faults/model_check MODEL_CHECK_THREADS=$(NUM_CORES) \
	  FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit scripts/model_check.tcl > $(BUILD)/faults/model_check.txt 2>&1; \
	  status=$$?; grep "^MODEL FAIL fast hold soft_data\[5\]" $(BUILD)/faults/model_check.txt \
	  && test $$status -eq 1 || { echo "fault missed, see $(BUILD)/faults/model_check.txt"; exit 1; }
	MODEL_CHECK_VIEWS=$(VIEWS) MODEL_CHECK_WORK=$(BUILD)/model_check MODEL_CHECK_THREADS=$(NUM_CORES) \
	  FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit scripts/model_check.tcl 2>&1 | tee $(BUILD)/model_check.txt

abstract-check: $(STAMPS)/views.done
	@mkdir -p $(BUILD)/faults
	for fault in pin:pins obstruction:reserved_tracks; do \
	  $(PYTHON) $(FAULTS)/abstract_fault.py $${fault%%:*} $(VIEWS)/louth_beq.lef $(BUILD)/faults/abstract_$${fault%%:*}.lef \
	    || exit 1; \
	  openroad -python -exit -threads $(NUM_CORES) scripts/abstract_check.py $(BUILD)/faults/abstract_$${fault%%:*}.lef \
	    $(VIEWS)/louth_beq.gds > $(BUILD)/faults/abstract_$${fault%%:*}.txt 2>&1; \
	  status=$$?; grep "^FAIL  $${fault#*:}:" $(BUILD)/faults/abstract_$${fault%%:*}.txt \
	    && test $$status -eq 1 || { echo "fault missed, see $(BUILD)/faults/abstract_$${fault%%:*}.txt"; exit 1; }; \
	done
	openroad -python -exit -threads $(NUM_CORES) scripts/abstract_check.py $(VIEWS)/louth_beq.lef $(VIEWS)/louth_beq.gds 2>&1 \
	  | tee $(BUILD)/abstract_check.txt

# SIGN-OFF
# The whole flow from the RTL, the checks on the routed database, the hand-off views, the
# sign-off run in both modes and our own scripts on its parasitics and grid currents. The
# flow to the ECO database comes first, and make signoff stops if it fails. Every part after
# it is then made in its own make, whatever the parts before it gave, so that a failed check
# stops neither the sign-off run nor the views. The last lines list each part that failed,
# and make signoff fails if any did.
SIGNOFF_OUT = $(BUILD)/signoff/full
FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
SIGNOFF_PARTS = $(ROUTED_CHECKS) signoff-run views $(VIEWS_CHECKS) $(OWN_CHECKS)
.PHONY: signoff signoff-run own-checks clock-routed em scan-shift-final fourstate-final
signoff:
	$(MAKE) --no-print-directory eco
	@mkdir -p $(BUILD); failed=; for part in $(SIGNOFF_PARTS); do \
	  echo "make signoff: $$part"; \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	{ for part in $(SIGNOFF_PARTS); do \
	    case " $$failed " in *" $$part "*) echo "FAIL  $$part";; *) echo "pass  $$part";; esac; \
	  done; } > $(BUILD)/signoff_parts.txt; \
	echo "make signoff: parts of $(abspath $(BUILD))"; cat $(BUILD)/signoff_parts.txt; \
	case " $$failed " in *" routed-rules "*) grep -h "^FAIL" $(BUILD)/rule_report.txt;; esac; \
	grep -h "^SIGNOFF " $(BUILD)/signoff_full.txt | tail -1; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

signoff-run: $(STAMPS)/eco.done
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -D variant=eco -j $(NUM_CORES) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff_full.txt

OWN_CHECKS = clock-routed em scan-shift-final fourstate-final timing-paths scan-enable-timing exit-figures pictures
own-checks: $(OWN_CHECKS)

# Worst setup and hold paths of the sign-off run, by mode, corner and path group.
.PHONY: timing-paths
timing-paths:
	$(PYTHON) scripts/timing_paths.py $(SIGNOFF_OUT)/timing | tee $(BUILD)/timing_paths.txt

# Skew and insertion on the sign-off run's extracted parasitics, one corner a session.
clock-routed: $(STAMPS)/eco.done
	@test -s $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef -a -s $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  || { echo "no extracted parasitics in $(SIGNOFF_OUT)/parasitics: run make signoff-run first"; exit 1; }
	CLOCK_REPORT_DB=$(ECO_RESULTS)/6_final.odb CLOCK_REPORT_SDC=$(SDC) FLOW_HOME=$(FLOW_HOME) \
	  CLOCK_REPORT_SPEF="slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef" \
	  openroad -exit -no_init -no_splash scripts/clock_report.tcl 2>&1 | tee $(BUILD)/clock_report_routed.txt

# scan_en to every SCE pin in the shift mode, setup at slow and hold at fast, on the sign-off
# run's parasitics. The planted fault holds scan_en by case analysis, so nothing is timed.
.PHONY: scan-enable-timing
SCAN_ENABLE_SPEF = slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
scan-enable-timing: $(STAMPS)/eco.done
	SCAN_ENABLE_DB=$(ECO_RESULTS)/6_final.odb SCAN_ENABLE_SPEF="$(SCAN_ENABLE_SPEF)" \
	  openroad -exit -no_init -no_splash scripts/scan_enable_timing.tcl 2>&1 | tee $(BUILD)/scan_enable_timing.txt
	@mkdir -p $(BUILD)/faults
	{ cat flow/constraints/louth_beq.shift.sdc; echo "set_case_analysis 1 [get_ports scan_en]"; } \
	  > $(BUILD)/faults/scan_enable_held.sdc
	SCAN_ENABLE_DB=$(ECO_RESULTS)/6_final.odb SCAN_ENABLE_SPEF="$(SCAN_ENABLE_SPEF)" \
	  SCAN_ENABLE_SDC=$(BUILD)/faults/scan_enable_held.sdc \
	  openroad -exit -no_init -no_splash scripts/scan_enable_timing.tcl > $(BUILD)/faults/scan_enable_held.log 2>&1; \
	  test $$? -eq 1
	grep "SCAN ENABLE ERROR: setup of .* SCE pins is not timed" $(BUILD)/faults/scan_enable_held.log

# The kit's extra DRC rules, which sign-off leaves out at this size, on the ECO database: a
# copy of the configuration with them turned on and four times the patience. Not part of
# make signoff, since it runs for over an hour.
.PHONY: extra-drc
extra-drc: $(STAMPS)/eco.done
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = 4$$/patience = 16/' \
	  $(SIGNOFF_CONFIG) > $(BUILD)/louth_beq.extra.toml
	grep -q '^extra_rules = true$$' $(BUILD)/louth_beq.extra.toml && grep -q '^patience = 16$$' $(BUILD)/louth_beq.extra.toml
	signoff run $(BUILD)/louth_beq.extra.toml -D build=$(BUILD) -D variant=eco --only drc -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/extra_drc 2>&1 | tee $(BUILD)/extra_drc.txt

# Clock arrival by sink group, extracted against the clock stage's estimate, one corner a session
.PHONY: clock-groups
clock-groups: $(STAMPS)/eco.done
	CLOCK_GROUPS_DB=$(ECO_RESULTS)/6_final.odb CLOCK_GROUPS_SDC=$(SDC) CLOCK_GROUPS_OUT=$(BUILD)/clock_groups FLOW_HOME=$(FLOW_HOME) \
	  CLOCK_GROUPS_SPEF="slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef" \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/clock_groups.tcl 2>&1 | tee $(BUILD)/clock_groups.txt
	$(PYTHON) $(FAULTS)/expect_failure.py --fault $(FAULTS)/clk_port_open.tcl --database $(ECO_RESULTS)/6_final.odb \
	  --work $(BUILD)/faults --says "no sink found" -- env CLOCK_GROUPS_DB={database} CLOCK_GROUPS_OUT=$(BUILD)/faults/clock_groups \
	  CLOCK_GROUPS_SPEF="slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef" \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/clock_groups.tcl

# Grid currents of the sign-off run's drop analysis against the technology LEF's limits.
em: $(STAMPS)/eco.done
	openroad -python -exit scripts/em_check.py $(SIGNOFF_OUT)/ir --database $(ECO_RESULTS)/6_final.odb 2>&1 | tee $(BUILD)/em_report.txt
	@mkdir -p $(BUILD)/faults
	$(PYTHON) $(FAULTS)/em_check_overload.py $(SIGNOFF_OUT)/ir/VSS.current.csv $(BUILD)/faults/em_overload
	cp $(SIGNOFF_OUT)/ir/VDD.current.csv $(BUILD)/faults/em_overload/
	openroad -python -exit scripts/em_check.py $(BUILD)/faults/em_overload --database $(ECO_RESULTS)/6_final.odb \
	  > $(BUILD)/faults/em_overload.log 2>&1; test $$? -eq 1
	grep "OVER VSS" $(BUILD)/faults/em_overload.log

scan-shift-final: $(STAMPS)/eco.done
	$(PYTHON) scripts/scan_shift.py $(FINAL_NETLIST) --work $(BUILD)/scan_shift_final 2>&1 \
	  | tee $(BUILD)/scan_shift_final.txt

fourstate-final: $(STAMPS)/eco.done
	$(PYTHON) scripts/fourstate.py --netlist $(FINAL_NETLIST) --work $(BUILD)/fourstate_final 2>&1 \
	  | tee $(BUILD)/fourstate_final.txt

# EXIT CRITERIA
# Throughput and MER on the RTL and on a netlist, by default the final one
EXIT_NETLIST ?= $(FINAL_NETLIST)
.PHONY: exit-figures exit-figures-fault pictures
exit-figures: $(STAMPS)/eco.done
	$(PYTHON) scripts/exit_figures.py $(EXIT_NETLIST) --threads $(NUM_CORES) --work $(BUILD)/exit_figures \
	  --json $(BUILD)/exit_figures/figures.json 2>&1 | tee $(BUILD)/exit_figures.txt

exit-figures-fault:
	@mkdir -p $(BUILD)/faults
	$(PYTHON) $(FAULTS)/mer_stuck_bit.py $(EXIT_NETLIST) $(BUILD)/faults/mer_stuck_bit.v
	$(PYTHON) scripts/exit_figures.py $(BUILD)/faults/mer_stuck_bit.v --no-rtl --threads $(NUM_CORES) \
	  --work $(BUILD)/faults/exit_figures > $(BUILD)/faults/exit_figures.txt; test $$? -eq 1
	grep "FAIL  netlist: MER accumulators" $(BUILD)/faults/exit_figures.txt

# LAYOUT PICTURES
# Grid, clk trunk and macros of the ECO database, drawn from its DEF, and the trunk by layer
pictures: $(STAMPS)/eco.done
	mkdir -p $(BUILD)/pictures
	openroad -python -exit scripts/trunk_wires.py $(ECO_RESULTS)/6_final.odb --out $(BUILD)/pictures/trunk_wires.tsv
	$(PYTHON) scripts/layout_pictures.py $(ECO_RESULTS)/6_final.def --out $(BUILD)/pictures \
	  --tech-lef $(call orfs_value,TECH_LEF) --lef $(call orfs_value,ADDITIONAL_LEFS) \
	  --trunk-wires $(BUILD)/pictures/trunk_wires.tsv

# LANES
# One synthesis for each value, for the cell counts only
lanes:
	for lanes in 1 2 3; do \
	  $(MAKE) synth BUILD=$(BUILD)/lanes$$lanes LANES=$$lanes || exit 1; \
	done
	@for lanes in 1 2 3; do \
	  printf "LANES=%s " $$lanes; \
	  $(PYTHON) -c "import json,sys; c=json.load(open(sys.argv[1])); print(c['logic_cells'], 'logic cells,', c['all_cells'], 'cells')" \
	    $(BUILD)/lanes$$lanes/cells.json; \
	done | tee $(BUILD)/lanes.txt

# TESTS
# The test command of the README: model, RTL bench with mutants and coverage, four-state run.
SIGNOFF_CONFIG = signoff/louth_beq.toml
FAULTS = tests/faults

test: model-test function fourstate lanes-bench

model-test:
	$(PYTHON) -m model.selftest

function:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/function

fourstate:
	$(PYTHON) scripts/fourstate.py
	$(PYTHON) scripts/fourstate.py --patch $(FAULTS)/fourstate_soft_last_reset.patch \
	  --work $(BUILD)/faults/fourstate; test $$? -eq 1
	@mkdir -p $(BUILD)/faults
	$(PYTHON) scripts/fourstate.py --patch $(FAULTS)/fourstate_scalar_step_reset.patch \
	  --work $(BUILD)/faults/fourstate_step | tee $(BUILD)/faults/fourstate_step.txt; test $$? -eq 1
	grep "FOURSTATE FAIL: .* failed assertions" $(BUILD)/faults/fourstate_step.txt

# The bench of design.json at LANES = 2 and 3, which the sign-off's checks (at the RTL's LANES
# = 1) never build, and its planted fault: the three-lane snapshot writer started by either of
# its two conditions instead of both, which hangs every job.
lanes-bench:
	$(PYTHON) scripts/lanes_bench.py --threads $(NUM_CORES) --work $(BUILD)/lanes_bench
	@mkdir -p $(BUILD)/faults
	$(PYTHON) scripts/lanes_bench.py --lanes 3 --patch $(FAULTS)/snapshot_start_or_arm.patch --threads $(NUM_CORES) \
	  --work $(BUILD)/faults/lanes_bench > $(BUILD)/faults/lanes_bench.txt; test $$? -eq 1
	grep "^FAIL  lanes3: +test=qam256 failed" $(BUILD)/faults/lanes_bench.txt

# CI: the flow through global placement, then the checks on the placed database
ci-place: place-report place-checks early

place-checks: $(STAMPS)/place.done
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_place.odb --cells $(BUILD)/cells.json
	openroad -python -exit scripts/rule_check.py $(RESULTS)/3_place.odb --report $(BUILD)/rule_report_placed.txt
	$(PYTHON) $(FAULTS)/expect_failure.py --fault $(FAULTS)/rotate_macro.tcl --database $(RESULTS)/3_place.odb \
	  --says "FAIL  macro_orientation" -- openroad -python -exit scripts/check_floorplan.py {database} \
	  --cells $(BUILD)/cells.json
	$(PYTHON) $(FAULTS)/expect_failure.py --fault $(FAULTS)/west_strip_blocked.tcl --database $(RESULTS)/3_place.odb \
	  --says "FAIL  west_strip" -- openroad -python -exit scripts/check_floorplan.py {database} \
	  --cells $(BUILD)/cells.json
	RAIL_FEEDS_DB=$(RESULTS)/3_place.odb openroad -exit -no_init -threads 1 scripts/rail_feeds.tcl
	$(PYTHON) $(FAULTS)/expect_failure.py --fault $(FAULTS)/strap_without_stacks.tcl --database $(RESULTS)/3_place.odb \
	  --says "FLW-0919" -- env RAIL_FEEDS_DB={database} openroad -exit -no_init -threads 1 scripts/rail_feeds.tcl
	$(PYTHON) $(FAULTS)/expect_failure.py --fault $(FAULTS)/strap_on_reserved_track.tcl \
	  --database $(RESULTS)/3_place.odb --says "FAIL  reserved_tracks" -- openroad -python -exit \
	  scripts/rule_check.py {database} --report $(BUILD)/faults/rule_report.txt

early: $(STAMPS)/place.done
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)

FORCE:
