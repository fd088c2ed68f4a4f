DESIGN_TOP = gorgona_ifd

# installed kit and its OpenROAD platform
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
LANES ?=

RTL_FILES ?= rtl/ifd_pkg.sv $(filter-out rtl/ifd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC = constraints/$(DESIGN_TOP)_func.sdc
SHIFT_SDC = constraints/$(DESIGN_TOP)_shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) constraints/$(DESIGN_TOP)_common.sdc

BUILD = build
KIT = $(BUILD)/kit
SYNTH_DIR = $(BUILD)/synth
# the base layers are release 1.4's: the layout starts from rtl/ without the smp_ready fix, which the ECO stage puts
# into the finished layout with spare cells
ECO_PATCH = eco/smp_ready.patch
BASE = $(BUILD)/base
BASE_RTL_FILES = $(RTL_FILES:%=$(BASE)/%)
BASE_SYNTH_DIR = $(BASE)/synth
FLOW_DIR = $(BUILD)/flow
STAMPS = $(FLOW_DIR)/stamps
# the placed design as the checks read it: the spare stage's database, netlist and DEF
PLACED = 5_spares

include tools/tools.mk

# kit views
KIT_ROOT = $(PDK_ROOT)/ihp-sg13g2
STDCELL = $(KIT_ROOT)/libs.ref/sg13g2_stdcell
MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export DESIGN_TOP LANES SYNTH_DIR SYNTH_THREADS FUNC_SDC
export RTL_FILES := $(RTL_FILES)
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(MACROS:%=$(KIT)/lef/%.lef)
export SLOW_STDCELL_LIB = $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_MACRO_LIBS = $(MACROS:%=$(KIT)/lib/%_slow_1p08V_125C.lib)
export SLOW_LIB_FILES = $(SLOW_STDCELL_LIB) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(STDCELL)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACROS:%=$(KIT)/lib/%_fast_1p32V_m55C.lib)
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*
# the synthesized design, which sign-off compares with the final layout, and the netlist that the layout starts from
DESIGN_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
export NETLIST = $(BASE_SYNTH_DIR)/$(DESIGN_TOP).v
export RESULTS_DIR = $(FLOW_DIR)
export SDC_FILE = $(FUNC_SDC)
export SHIFT_SDC

.PHONY: all kit synth floorplan grid scan place spares detail check power-sources equiv equiv-release equiv-release-differences equiv-release-faults clean-flow versions FORCE \
	model-test bench mutant-equiv assert-faults restart-probe ready-probe peak-probe sweep-faults early ci picture spare-picture routed-picture drc-extra cts groute route resize final gds signoff
all: spares

# each stage reruns only when the digest of its inputs changes
$(STAMPS)/%.sum: FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS_$*)" $(STAMP_FILES_$*)

STAMP_FILES_kit = scripts/kit_views.py
STAMP_SETTINGS_kit = $(KIT_ROOT)

kit: $(KIT)/manifest.txt
$(KIT)/manifest.txt: $(STAMPS)/kit.sum
	python3 scripts/kit_views.py --kit $(KIT_ROOT) --out $(KIT)

# synthesis
STAMP_FILES_synth = tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(KIT)/manifest.txt
STAMP_SETTINGS_synth = LANES=$(LANES) $(SYNTH_DONT_USE)
$(STAMPS)/synth.sum: $(KIT)/manifest.txt

synth: $(DESIGN_NETLIST) $(NETLIST)
$(DESIGN_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/check_withdrawn.py $@
	cat $(SYNTH_DIR)/$(DESIGN_TOP).cells.txt

# the base layers' RTL and its synthesis
$(BASE)/rtl.applied: $(ECO_PATCH) $(RTL_FILES)
	@rm -rf $(BASE)/rtl && mkdir -p $(BASE)
	cp -r rtl $(BASE)/
	patch -R -s -d $(BASE) -p1 < $(ECO_PATCH)
	touch $@
STAMP_FILES_base_synth = tools/synth.tcl $(BASE_RTL_FILES) $(SDC_FILES) $(KIT)/manifest.txt
STAMP_SETTINGS_base_synth = LANES=$(LANES) $(SYNTH_DONT_USE)
$(STAMPS)/base_synth.sum: $(KIT)/manifest.txt $(BASE)/rtl.applied
$(NETLIST): $(STAMPS)/base_synth.sum
	@mkdir -p $(BASE_SYNTH_DIR)
	SYNTH_DIR=$(BASE_SYNTH_DIR) RTL_FILES="$(BASE_RTL_FILES)" $(SYNTH_RUN) > $(BASE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(BASE_SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/check_withdrawn.py $@
	cat $(BASE_SYNTH_DIR)/$(DESIGN_TOP).cells.txt

# layout stages
FLOW_SCRIPTS = flow/settings.tcl flow/libraries.tcl flow/load.tcl

define stage
STAMP_FILES_$(1) = $(FLOW_SCRIPTS) $(2) $(SDC_FILES) $(3)
$(STAMPS)/$(1).sum: $(3)
$(FLOW_DIR)/$(4).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(FLOW_DIR)
	$(5) $(PNR_RUN) -log $(FLOW_DIR)/$(1).log $(word 1,$(2)) > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
	flow/check_log.sh $(FLOW_DIR)/$(1).log
endef

$(eval $(call stage,floorplan,flow/floorplan.tcl flow/macros.tcl flow/pins.tcl,$(NETLIST),1_floorplan,))
$(eval $(call stage,grid,flow/grid.tcl,$(FLOW_DIR)/1_floorplan.odb,2_grid,FLOW_INPUT_DB=$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,scan,flow/scan_swap.tcl,$(FLOW_DIR)/2_grid.odb,3_scan,FLOW_INPUT_DB=$(FLOW_DIR)/2_grid.odb))
$(eval $(call stage,place,flow/place.tcl flow/scan_stitch.tcl flow/procs.tcl,$(FLOW_DIR)/3_scan.odb,4_place,FLOW_INPUT_DB=$(FLOW_DIR)/3_scan.odb))
$(eval $(call stage,detail,flow/detail.tcl flow/report.tcl,$(FLOW_DIR)/4_place.odb,5_detail,FLOW_INPUT_DB=$(FLOW_DIR)/4_place.odb))
# spare cells in free sites of the legal placement, every placed cell held; SPARES=skip passes the placement on unchanged,
# for the reference layout without spares
SPARES ?= place
STAMP_SETTINGS_spares = SPARES=$(SPARES)
$(eval $(call stage,spares,flow/spares.tcl flow/procs.tcl,$(FLOW_DIR)/5_detail.odb,5_spares,FLOW_INPUT_DB=$(FLOW_DIR)/5_detail.odb SPARES=$(SPARES)))

# trial of run R38, not part of the release flow: some spare cells taken out of the spare stage's database again, in
# place, so that the next `make final` builds the tree and the rest on it; SPARE_DROP = all, gates or others
SPARE_DROP ?= all
.PHONY: spare-drop
spare-drop: $(FLOW_DIR)/5_spares.odb scripts/drop_spares.tcl
	IN_DB=$< OUT_DB=$< SPARE_DROP=$(SPARE_DROP) \
	  $(PNR_RUN) -log $(FLOW_DIR)/spare_drop.log scripts/drop_spares.tcl > /dev/null 2>&1 || { tail -5 $(FLOW_DIR)/spare_drop.log; exit 1; }
	grep '^drop_spares:' $(FLOW_DIR)/spare_drop.log

# probe of run R41, not part of the release flow: the tree stage's port buffering on the detailed placement, the spare
# stage after it, and the domains' trees on that one placement without spares, with them, with them taken out again and
# with placement blockages in their place
TREE_PROBE_DIR = $(BUILD)/tree_probe
TREE_PROBE_CASES = none:ports.odb keep:5_spares.odb drop:5_spares.odb block:5_spares.odb
.PHONY: tree-probe
tree-probe: $(FLOW_DIR)/5_detail.odb scripts/tree_probe.tcl flow/spares.tcl
	@rm -rf $(TREE_PROBE_DIR) && mkdir -p $(TREE_PROBE_DIR)
	FLOW_INPUT_DB=$< TREE_PROBE=ports TREE_PROBE_OUT=$(TREE_PROBE_DIR)/ports.odb \
	  $(PNR_RUN) -log $(TREE_PROBE_DIR)/ports.log scripts/tree_probe.tcl > /dev/null 2>&1 || { tail -20 $(TREE_PROBE_DIR)/ports.log; exit 1; }
	FLOW_INPUT_DB=$(TREE_PROBE_DIR)/ports.odb RESULTS_DIR=$(TREE_PROBE_DIR) SPARES=place \
	  $(PNR_RUN) -log $(TREE_PROBE_DIR)/spares.log flow/spares.tcl > /dev/null 2>&1 || { tail -20 $(TREE_PROBE_DIR)/spares.log; exit 1; }
	for entry in $(TREE_PROBE_CASES); do \
	  FLOW_INPUT_DB=$(TREE_PROBE_DIR)/$${entry#*:} TREE_PROBE=tree TREE_PROBE_SPARES=$${entry%%:*} \
	    $(PNR_RUN) -log $(TREE_PROBE_DIR)/tree_$${entry%%:*}.log scripts/tree_probe.tcl > /dev/null 2>&1 || { tail -20 $(TREE_PROBE_DIR)/tree_$${entry%%:*}.log; exit 1; }; \
	  grep '^tree_probe:' $(TREE_PROBE_DIR)/tree_$${entry%%:*}.log || exit 1; \
	done

# probe of run R46, not part of the release flow: the hold buffers of a routed database and those with hold slack to
# spare, on the extracted wires of its stage (HOLD_PROBE_STAGE = 8_route or 8_resize)
HOLD_PROBE_STAGE ?= 8_route
.PHONY: hold-probe
hold-probe: $(FLOW_DIR)/$(HOLD_PROBE_STAGE).odb scripts/hold_probe.tcl flow/hold.tcl
	FLOW_INPUT_DB=$< HOLD_PROBE_SPEF=$(FLOW_DIR)/$(HOLD_PROBE_STAGE).spef \
	  $(PNR_RUN) -log $(FLOW_DIR)/hold_probe.log scripts/hold_probe.tcl > /dev/null 2>&1 || { tail -5 $(FLOW_DIR)/hold_probe.log; exit 1; }
	grep '^hold_probe:' $(FLOW_DIR)/hold_probe.log

# clock tree to fill, timed in both modes at both corners
SCENE_SCRIPTS = flow/load_scenes.tcl flow/libraries.tcl flow/procs.tcl $(PNR_HOOKS)
$(eval $(call stage,cts,flow/cts.tcl $(SCENE_SCRIPTS),$(FLOW_DIR)/5_spares.odb,6_cts,FLOW_INPUT_DB=$(FLOW_DIR)/5_spares.odb))
$(eval $(call stage,groute,flow/groute.tcl $(SCENE_SCRIPTS),$(FLOW_DIR)/6_cts.odb,7_groute,FLOW_INPUT_DB=$(FLOW_DIR)/6_cts.odb))
$(eval $(call stage,route,flow/route.tcl $(SCENE_SCRIPTS),$(FLOW_DIR)/7_groute.odb,8_route,FLOW_INPUT_DB=$(FLOW_DIR)/7_groute.odb))
$(eval $(call stage,resize,flow/resize.tcl flow/hold.tcl $(SCENE_SCRIPTS),$(FLOW_DIR)/8_route.odb,8_resize,FLOW_INPUT_DB=$(FLOW_DIR)/8_route.odb))
$(eval $(call stage,fill,flow/fill.tcl $(SCENE_SCRIPTS),$(FLOW_DIR)/8_resize.odb,9_filled,FLOW_INPUT_DB=$(FLOW_DIR)/8_resize.odb))
# the smp_ready fix on the filled layout, in metal only; SPARES=skip passes the layout on unchanged
STAMP_SETTINGS_eco = SPARES=$(SPARES)
$(eval $(call stage,eco,flow/eco.tcl $(SCENE_SCRIPTS),$(FLOW_DIR)/9_filled.odb,9_final,FLOW_INPUT_DB=$(FLOW_DIR)/9_filled.odb SPARES=$(SPARES)))

# placed timing in both modes, each in its own session
REPORTS = $(FLOW_DIR)/reports
$(REPORTS)/5_detail_%.summary: $(FLOW_DIR)/5_detail.odb flow/report.tcl
	@mkdir -p $(REPORTS)
	FLOW_INPUT_DB=$< FLOW_MODE=$* SDC_FILE=constraints/$(DESIGN_TOP)_$*.sdc \
	  $(PNR_RUN) -log $(FLOW_DIR)/report_$*.log flow/report.tcl > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/report_$*.log; exit 1; }
	flow/check_log.sh $(FLOW_DIR)/report_$*.log
	@cat $@

# each mode's constraints read on the floorplan, in a session of their own
MODES = func shift
$(FLOW_DIR)/modes.ok: $(FLOW_DIR)/1_floorplan.odb $(SDC_FILES) flow/modes.tcl
	for mode in $(MODES); do \
	  FLOW_INPUT_DB=$(FLOW_DIR)/1_floorplan.odb SDC_FILE=constraints/$(DESIGN_TOP)_$$mode.sdc \
	    $(PNR_RUN) -log $(FLOW_DIR)/modes_$$mode.log flow/modes.tcl > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/modes_$$mode.log; exit 1; }; \
	  flow/check_log.sh $(FLOW_DIR)/modes_$$mode.log || exit 1; \
	done
	touch $@
$(STAMPS)/place.sum: $(FLOW_DIR)/modes.ok

floorplan: $(FLOW_DIR)/1_floorplan.odb
grid: $(FLOW_DIR)/2_grid.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb
detail: $(FLOW_DIR)/5_detail.odb $(REPORTS)/5_detail_func.summary $(REPORTS)/5_detail_shift.summary
spares: $(FLOW_DIR)/5_spares.odb $(FLOW_DIR)/5_spares_endpoints.txt $(REPORTS)/5_detail_func.summary $(REPORTS)/5_detail_shift.summary $(FLOW_DIR)/placed.png
cts: $(FLOW_DIR)/6_cts.odb
groute: $(FLOW_DIR)/7_groute.odb
route: $(FLOW_DIR)/8_route.odb
resize: $(FLOW_DIR)/8_resize.odb
final: $(FLOW_DIR)/9_final.odb $(REPORTS)/9_final.summary

# extracted timing of the final layout
$(REPORTS)/9_final.summary: $(FLOW_DIR)/9_final.odb flow/final_report.tcl $(SCENE_SCRIPTS)
	FLOW_INPUT_DB=$< $(PNR_RUN) -log $(FLOW_DIR)/final_report.log flow/final_report.tcl > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/final_report.log; exit 1; }
	flow/check_log.sh $(FLOW_DIR)/final_report.log

# placement and global-route estimates against the extracted slack on the worst functional endpoints
# the routed layout ahead of downsizing is the reference, since downsizing spends slack on purpose
DRIFT = $(BUILD)/drift
DRIFT_ROUTED ?= $(FLOW_DIR)/8_route.odb
DRIFT_COUNT = 100
DRIFT_STAGES = placed:5_detail tree:6_cts routes:7_groute
.PHONY: slack-drift
slack-drift: $(DRIFT_ROUTED) $(FLOW_DIR)/5_detail.odb $(FLOW_DIR)/6_cts.odb $(FLOW_DIR)/7_groute.odb scripts/slack_drift.tcl scripts/slack_drift.py
	@rm -rf $(DRIFT) && mkdir -p $(DRIFT)
	FLOW_INPUT_DB=$(DRIFT_ROUTED) DRIFT_STAGE=extracted DRIFT_COUNT=$(DRIFT_COUNT) DRIFT_OUT=$(DRIFT)/extracted.txt \
	  $(PNR_RUN) -log $(DRIFT)/extracted.log scripts/slack_drift.tcl > /dev/null 2>&1 || { tail -20 $(DRIFT)/extracted.log; exit 1; }
	flow/check_log.sh $(DRIFT)/extracted.log
	for entry in $(DRIFT_STAGES); do \
	  stage=$${entry%%:*}; database=$${entry#*:}; \
	  FLOW_INPUT_DB=$(FLOW_DIR)/$$database.odb DRIFT_STAGE=$$stage DRIFT_ENDPOINTS=$(DRIFT)/extracted.txt DRIFT_OUT=$(DRIFT)/$$stage.txt \
	    $(PNR_RUN) -log $(DRIFT)/$$stage.log scripts/slack_drift.tcl > /dev/null 2>&1 || { tail -20 $(DRIFT)/$$stage.log; exit 1; }; \
	  flow/check_log.sh $(DRIFT)/$$stage.log || exit 1; \
	done
	python3 scripts/slack_drift.py --extracted $(DRIFT)/extracted.txt $(foreach entry,$(DRIFT_STAGES),--stage $(firstword $(subst :, ,$(entry))) $(DRIFT)/$(firstword $(subst :, ,$(entry))).txt) \
	  --out $(DRIFT)/slack_drift.rpt

# the limit check of the downsizing stage, seen to fail on its layout with the macro inputs' drivers made weakest
RESIZE_FAULT = $(FLOW_DIR)/faults/resize
.PHONY: resize-fault
resize-fault: $(FLOW_DIR)/8_resize.odb flow/resize_fault.tcl
	@mkdir -p $(RESIZE_FAULT)
	FLOW_INPUT_DB=$< FAULT_DIR=$(RESIZE_FAULT) scripts/expect_failure.sh "limits: [0-9]+ pins over their slew, capacitance or fanout limit" \
	  $(PNR_RUN) -log $(RESIZE_FAULT)/fault.log flow/resize_fault.tcl

# clock gates, tree levels, insertion and skew of each clock, after the tree and on the final layout
CLOCK_RECORDS = $(BUILD)/checks/clocks
.PHONY: clock-records clock-records-fault
clock-records: $(FLOW_DIR)/6_cts.odb $(FLOW_DIR)/9_final.odb scripts/clock_records.tcl
	@mkdir -p $(CLOCK_RECORDS)
	CORNER_LIBS="$(SLOW_LIB_FILES)" CHECK_DEF=$(FLOW_DIR)/6_cts.def CHECK_OUT=$(CLOCK_RECORDS)/6_cts.txt \
	  $(PNR_RUN) -log $(CLOCK_RECORDS)/6_cts.log scripts/clock_records.tcl > /dev/null 2>&1 || { grep -v '^\[' $(CLOCK_RECORDS)/6_cts.log | tail -12; exit 1; }
	CORNER_LIBS="$(SLOW_LIB_FILES)" CHECK_DEF=$(FLOW_DIR)/9_final.def CHECK_SPEF=$(FLOW_DIR)/9_final.spef \
	  CHECK_OUT=$(CLOCK_RECORDS)/9_final.txt $(PNR_RUN) -log $(CLOCK_RECORDS)/9_final.log scripts/clock_records.tcl > /dev/null 2>&1 || { grep -v '^\[' $(CLOCK_RECORDS)/9_final.log | tail -12; exit 1; }
	grep -h '^clock' $(CLOCK_RECORDS)/6_cts.txt $(CLOCK_RECORDS)/9_final.txt

# the same check on the tree with one gate's enable taken from another gate's output
clock-records-fault: $(FLOW_DIR)/6_cts.odb scripts/clock_records.tcl scripts/clock_gate_fault.tcl
	@mkdir -p $(CLOCK_RECORDS)
	CHECK_DEF=$(FLOW_DIR)/6_cts.def FAULT_DEF=$(CLOCK_RECORDS)/gate_fault.def \
	  $(PNR_RUN) -log $(CLOCK_RECORDS)/gate_fault.log scripts/clock_gate_fault.tcl > /dev/null 2>&1 || { tail -5 $(CLOCK_RECORDS)/gate_fault.log; exit 1; }
	CORNER_LIBS="$(SLOW_LIB_FILES)" CHECK_DEF=$(CLOCK_RECORDS)/gate_fault.def CHECK_OUT=$(CLOCK_RECORDS)/gate_fault.txt \
	  scripts/expect_failure.sh "clock_records: FAIL, .* reaches the enable GATE" $(PNR_RUN) scripts/clock_records.tcl

# layout stream, the routed DEF merged with the kit's cell layouts
GDS = $(FLOW_DIR)/$(DESIGN_TOP).gds
CELL_GDS = $(KIT_ROOT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(MACROS:%=$(KIT)/gds/%.gds)
gds: $(GDS)
$(GDS): $(FLOW_DIR)/9_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(FLOW_DIR)/9_final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(CELL_GDS)" > $(FLOW_DIR)/gds.log 2>&1 || { tail $(FLOW_DIR)/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/gds.log

# hand-off views of the final layout, one timing corner a session
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = slow typ fast
HANDOFF_TIMING = func_slow func_typ func_fast shift_slow shift_fast
LIB_FILES_slow = $(SLOW_LIB_FILES)
LIB_FILES_typ = $(STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(MACROS:%=$(KIT)/lib/%_typ_1p20V_25C.lib)
LIB_FILES_fast = $(FAST_LIB_FILES)
COMMON_SDC = constraints/$(DESIGN_TOP)_common.sdc
LIMITS = signoff/$(DESIGN_TOP).limits.toml
MODE_SDC_PREFIX = constraints/$(DESIGN_TOP)

HANDOFF_GDS = $(HANDOFF)/$(DESIGN_TOP).gds
HANDOFF_LEF = $(HANDOFF)/$(DESIGN_TOP).lef
HANDOFF_NETLIST = $(HANDOFF)/$(DESIGN_TOP).v
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN_TOP)_%.spef)
HANDOFF_SDCS = $(HANDOFF_TIMING:%=$(HANDOFF)/$(DESIGN_TOP)_%.sdc)
HANDOFF_LIBS = $(HANDOFF_TIMING:%=$(HANDOFF)/$(DESIGN_TOP)_%.lib)
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)

.PHONY: handoff handoff-faults handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-liberty
handoff: $(HANDOFF)/views.txt
handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-netlist: $(HANDOFF_NETLIST)
handoff-spef: $(HANDOFF_SPEFS)
handoff-sdc: $(HANDOFF_SDCS)
handoff-liberty: $(HANDOFF_LIBS)

CHECK_VIEWS = python3 flow/check_views.py --top $(DESIGN_TOP) --def $(FLOW_DIR)/9_final.def \
	--interface doc/interface.rst --settings flow/settings.tcl --limits $(LIMITS) --tech-lef $(TECH_LEF) \
	--views $(HANDOFF_TIMING) --corners $(HANDOFF_CORNERS) \
	--kit-liberty $(foreach corner,$(HANDOFF_CORNERS),$(LIB_FILES_$(corner):%=$(corner)=%)) \
	--arrival $(foreach view,$(HANDOFF_TIMING),$(view)=$(HANDOFF_WORK)/arrival_$(view).txt)
VIEWS = --gds $(HANDOFF_GDS) --lef $(HANDOFF_LEF) --netlist $(HANDOFF_NETLIST) \
	--spef $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$(DESIGN_TOP)_$(corner).spef) \
	--sdc $(foreach view,$(HANDOFF_TIMING),$(view)=$(HANDOFF)/$(DESIGN_TOP)_$(view).sdc) \
	--liberty $(foreach view,$(HANDOFF_TIMING),$(view)=$(HANDOFF)/$(DESIGN_TOP)_$(view).lib)

$(HANDOFF)/views.txt: $(HANDOFF_VIEWS) flow/check_views.py scripts/layout_checks.py doc/interface.rst $(LIMITS)
	$(CHECK_VIEWS) $(VIEWS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# the view checks, each seen to fail on a bad copy of one view
FAULTS_VIEWS = $(HANDOFF)/faults
FUNC_SLOW_LIB = $(HANDOFF)/$(DESIGN_TOP)_func_slow.lib
FUNC_SLOW_SDC = $(HANDOFF)/$(DESIGN_TOP)_func_slow.sdc
SLOW_SPEF = $(HANDOFF)/$(DESIGN_TOP)_slow.spef
handoff-faults: $(HANDOFF)/views.txt $(HANDOFF_WORK)/budgets_func.sdc
	@mkdir -p $(FAULTS_VIEWS)
	sed -e 's/^\(  PIN\|  END\) smp_valid$$/\1 smp_held/' -e 's/^\(  PIN\|  END\) smp_start$$/\1 smp_valid/' \
	  -e 's/^\(  PIN\|  END\) smp_held$$/\1 smp_start/' $(HANDOFF_LEF) > $(FAULTS_VIEWS)/order.lef
	sed '/^  PIN HSEL$$/,/^  END HSEL$$/s/LAYER Metal2 ;/LAYER Metal3 ;/' $(HANDOFF_LEF) > $(FAULTS_VIEWS)/layer.lef
	sed '/^    LAYER Metal1 ;/{n;d;}' $(HANDOFF_LEF) > $(FAULTS_VIEWS)/open.lef
	sed '/pin("smp_valid")/{n;s/direction : input/direction : output/;}' $(FUNC_SLOW_LIB) > $(FAULTS_VIEWS)/direction.lib
	sed '/pin("smp_start")/,/pin("smp_valid")/s/timing_type : setup_rising/timing_type : combinational/' \
	  $(FUNC_SLOW_LIB) > $(FAULTS_VIEWS)/setup.lib
	head -n 1000 $(FUNC_SLOW_LIB) > $(FAULTS_VIEWS)/cut.lib
	cat $(FUNC_SLOW_SDC) $(COMMON_SDC) > $(FAULTS_VIEWS)/drive.sdc
	sed '1i source /opt/signoff/sdc.tcl' $(FUNC_SLOW_SDC) > $(FAULTS_VIEWS)/sourced.sdc
	sed 's/^set_input_delay -clock clk_sample -max [0-9.]* /set_input_delay {*}[at_mean_arrival clk_sample] -max 5.0 /' \
	  $(FUNC_SLOW_SDC) > $(FAULTS_VIEWS)/arrival_call.sdc
	cp $(HANDOFF_WORK)/budgets_func.sdc $(FAULTS_VIEWS)/budgets.sdc
	sed '0,/^\*END/{/^\*END/d;}' $(SLOW_SPEF) > $(FAULTS_VIEWS)/open.spef
	for pair in order.lef:$(HANDOFF_LEF) layer.lef:$(HANDOFF_LEF) open.lef:$(HANDOFF_LEF) \
	  direction.lib:$(FUNC_SLOW_LIB) setup.lib:$(FUNC_SLOW_LIB) drive.sdc:$(FUNC_SLOW_SDC) sourced.sdc:$(FUNC_SLOW_SDC) \
	  arrival_call.sdc:$(FUNC_SLOW_SDC) budgets.sdc:$(FUNC_SLOW_SDC) open.spef:$(SLOW_SPEF); do \
	  ! cmp -s $(FAULTS_VIEWS)/$${pair%%:*} $${pair#*:} || { echo "handoff-faults: $${pair%%:*} changed nothing"; exit 1; }; \
	done
	scripts/expect_failure.sh "FAIL  LEF pin order" $(CHECK_VIEWS) $(VIEWS) --lef $(FAULTS_VIEWS)/order.lef
	scripts/expect_failure.sh "FAIL  LEF pins on the edge and layer.*HSEL" $(CHECK_VIEWS) $(VIEWS) --lef $(FAULTS_VIEWS)/layer.lef
	scripts/expect_failure.sh "FAIL  LEF Metal1: 0 obstructions" $(CHECK_VIEWS) $(VIEWS) --lef $(FAULTS_VIEWS)/open.lef
	scripts/expect_failure.sh "FAIL  Liberty func_slow: .*direction differs \['smp_valid'\]" \
	  $(CHECK_VIEWS) $(VIEWS) --liberty func_slow=$(FAULTS_VIEWS)/direction.lib
	scripts/expect_failure.sh "FAIL  Liberty func_slow: .*smp_start setup/hold" \
	  $(CHECK_VIEWS) $(VIEWS) --liberty func_slow=$(FAULTS_VIEWS)/setup.lib
	scripts/expect_failure.sh "FAIL  Liberty func_slow: OpenSTA reads" $(CHECK_VIEWS) $(VIEWS) --liberty func_slow=$(FAULTS_VIEWS)/cut.lib
	scripts/expect_failure.sh "FAIL  Liberty func_fast: 1.08 V" $(CHECK_VIEWS) $(VIEWS) --liberty func_fast=$(FUNC_SLOW_LIB)
	scripts/expect_failure.sh "FAIL  Liberty shift_slow: .*scan_in\[[0-7]\] setup/hold to" \
	  $(CHECK_VIEWS) $(VIEWS) --liberty shift_slow=$(FUNC_SLOW_LIB)
	scripts/expect_failure.sh "FAIL  SDC func_slow: no port drive" $(CHECK_VIEWS) $(VIEWS) --sdc func_slow=$(FAULTS_VIEWS)/drive.sdc
	scripts/expect_failure.sh "FAIL  SDC func_slow: .* are not .*source /opt/signoff/sdc.tcl" \
	  $(CHECK_VIEWS) $(VIEWS) --sdc func_slow=$(FAULTS_VIEWS)/sourced.sdc
	scripts/expect_failure.sh "FAIL  SDC func_slow: .* are not .*at_mean_arrival" \
	  $(CHECK_VIEWS) $(VIEWS) --sdc func_slow=$(FAULTS_VIEWS)/arrival_call.sdc
	scripts/expect_failure.sh "FAIL  SDC func_slow: .* port delays, .* differ \['smp_data" \
	  $(CHECK_VIEWS) $(VIEWS) --sdc func_slow=$(FAULTS_VIEWS)/budgets.sdc
	scripts/expect_failure.sh "FAIL  SPEF slow" $(CHECK_VIEWS) $(VIEWS) --spef slow=$(FAULTS_VIEWS)/open.spef
	scripts/expect_failure.sh "FAIL  SPEF: .*falling from slow to fast" $(CHECK_VIEWS) $(VIEWS) --spef fast=$(SLOW_SPEF)

# parasitics: one nominal extraction, with the capacitance scaled to the slow and fast corners by the spread of the
# kit's max and min rule sets about their nominal one, as the sign-off timing takes them
SPEF_SCALE_slow = 1.12
SPEF_SCALE_typ = 1
SPEF_SCALE_fast = 0.88
$(HANDOFF_SPEFS) &: $(FLOW_DIR)/9_final.odb flow/handoff_spef.tcl flow/libraries.tcl
	@mkdir -p $(HANDOFF_WORK)
	FLOW_INPUT_DB=$< HANDOFF_SPEF=$(HANDOFF_WORK)/nominal.spef \
	  $(PNR_RUN) -log $(HANDOFF_WORK)/spef.log flow/handoff_spef.tcl > /dev/null 2>&1 || { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }
	flow/check_log.sh $(HANDOFF_WORK)/spef.log
	grep -q '^\*C_UNIT 1 PF$$' $(HANDOFF_WORK)/nominal.spef
	$(foreach corner,$(HANDOFF_CORNERS),sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$(corner)) PF/' \
	  $(HANDOFF_WORK)/nominal.spef > $(HANDOFF)/$(DESIGN_TOP)_$(corner).spef &&) true

# each mode's constraints with the budgets as written, read only to measure the clock arrival
$(HANDOFF_WORK)/budgets_%.sdc: $(MODE_SDC_PREFIX)_%.sdc $(COMMON_SDC) flow/handoff_sdc.py
	@mkdir -p $(HANDOFF_WORK)
	python3 flow/handoff_sdc.py --constraints $< --out $@

# per mode and corner: the mean register clock arrival, the constraints with it put into the port delays, the timing model
define handoff_timing
$(HANDOFF_WORK)/arrival_$(1)_$(2).txt: $(FLOW_DIR)/9_final.odb $(HANDOFF)/$(DESIGN_TOP)_$(2).spef $(HANDOFF_WORK)/budgets_$(1).sdc \
  flow/handoff_arrival.tcl flow/handoff_load.tcl flow/libraries.tcl
	FLOW_INPUT_DB=$$< HANDOFF_LIB_FILES="$(LIB_FILES_$(2))" HANDOFF_SPEF=$(HANDOFF)/$(DESIGN_TOP)_$(2).spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/budgets_$(1).sdc HANDOFF_ARRIVAL=$$@ \
	  $(PNR_RUN) -log $(HANDOFF_WORK)/arrival_$(1)_$(2).log flow/handoff_arrival.tcl > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/arrival_$(1)_$(2).log; exit 1; }
	flow/check_log.sh $(HANDOFF_WORK)/arrival_$(1)_$(2).log

$(HANDOFF)/$(DESIGN_TOP)_$(1)_$(2).sdc: $(MODE_SDC_PREFIX)_$(1).sdc $(COMMON_SDC) $(HANDOFF_WORK)/arrival_$(1)_$(2).txt \
  flow/handoff_sdc.py
	python3 flow/handoff_sdc.py --constraints $$< --arrival $(HANDOFF_WORK)/arrival_$(1)_$(2).txt --out $$@

$(HANDOFF)/$(DESIGN_TOP)_$(1)_$(2).lib: $(FLOW_DIR)/9_final.odb $(HANDOFF)/$(DESIGN_TOP)_$(2).spef \
  $(HANDOFF)/$(DESIGN_TOP)_$(1)_$(2).sdc flow/handoff.tcl flow/handoff_load.tcl flow/libraries.tcl
	FLOW_INPUT_DB=$$< HANDOFF_VIEW=$(1)_$(2) HANDOFF_LIB_FILES="$(LIB_FILES_$(2))" \
	  HANDOFF_SPEF=$(HANDOFF)/$(DESIGN_TOP)_$(2).spef HANDOFF_SDC=$(HANDOFF)/$(DESIGN_TOP)_$(1)_$(2).sdc HANDOFF_LIB=$$@ \
	  $(PNR_RUN) -log $(HANDOFF_WORK)/views_$(1)_$(2).log flow/handoff.tcl > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views_$(1)_$(2).log; exit 1; }
	flow/check_log.sh $(HANDOFF_WORK)/views_$(1)_$(2).log
endef
$(foreach view,$(HANDOFF_TIMING),$(eval $(call handoff_timing,$(firstword $(subst _, ,$(view))),$(lastword $(subst _, ,$(view))))))

$(HANDOFF_LEF): $(FLOW_DIR)/9_final.odb flow/abstract.tcl flow/libraries.tcl flow/abstract.py doc/interface.rst
	@mkdir -p $(HANDOFF)
	FLOW_INPUT_DB=$< ABSTRACT_LEF=$(HANDOFF)/abstract.lef \
	  $(PNR_RUN) -log $(HANDOFF)/abstract.log flow/abstract.tcl > /dev/null 2>&1 || { tail -20 $(HANDOFF)/abstract.log; exit 1; }
	flow/check_log.sh $(HANDOFF)/abstract.log
	python3 flow/abstract.py --abstract $(HANDOFF)/abstract.lef --def $(FLOW_DIR)/9_final.def --tech-lef $(TECH_LEF) \
	  --interface doc/interface.rst --out $@

$(HANDOFF_NETLIST): $(FLOW_DIR)/9_final.odb
	@mkdir -p $(HANDOFF)
	cp $(FLOW_DIR)/9_final.v $@

$(HANDOFF_GDS): $(GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/$(PLACED).odb flow/image.tcl flow/libraries.tcl
	QT_QPA_PLATFORM=offscreen $(IMAGE_RUN) flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 || { tail $(FLOW_DIR)/image.log; exit 1; }

# checks
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
check: $(FLOW_DIR)/$(PLACED).odb
	python3 scripts/check_withdrawn.py $(NETLIST) $(FLOW_DIR)/$(PLACED).def $(FLOW_DIR)/$(PLACED).v
	$(CHECK_FLOORPLAN) --def $(FLOW_DIR)/$(PLACED).def
	python3 scripts/power_sources.py --def $(FLOW_DIR)/2_grid.def --config $(SIGNOFF_CONFIG) --check

# sign-off feed points, written again after a change of the outline or the straps
power-sources: $(FLOW_DIR)/2_grid.odb
	python3 scripts/power_sources.py --def $(FLOW_DIR)/2_grid.def --config $(SIGNOFF_CONFIG)

# equivalence of the placed netlist with the RTL
export EQUIV_DIR = $(BUILD)/equiv
equiv: $(FLOW_DIR)/$(PLACED).odb
	RTL_FILES="$(BASE_RTL_FILES)" SYNTH_DIR=$(BASE_SYNTH_DIR) $(EQUIV_RUN) $(FLOW_DIR)/$(PLACED).v

# the RTL against release 1.2's RTL (release 1.1's commit with the CORE_RESET patch) in the functional mode, register by
# register, with release 1.3's listed differences applied to release 1.2: the unreset result word and index, and the
# slave's registered view of the core reset. The differences themselves rest on the testbench's reset sweeps. The
# smp_ready fix is applied last; it rests on the split probe (make ready-probe).
RELEASE_COMMIT = 0f6e5c7
RELEASE_PATCHES = $(RELEASE_COMMIT):eco/rtl.patch tests/own/release_1_3_differences.patch $(ECO_PATCH)
RELEASE_RTL ?= rtl
export RELEASE_COMMIT RELEASE_PATCHES
export RELEASE_EQUIV_DIR = $(BUILD)/release_equiv
equiv-release: $(KIT)/manifest.txt
	$(RELEASE_EQUIV_RUN) $(RELEASE_RTL)

# the same proof against release 1.2 without the listed differences must fail, and only on registers that the
# differences feed: the slave's decisions, which read the core reset view, and the result word and index
RELEASE_DIFFERENCES_DIR = $(BUILD)/release_differences
equiv-release-differences: $(KIT)/manifest.txt
	RELEASE_PATCHES="$(RELEASE_COMMIT):eco/rtl.patch $(ECO_PATCH)" RELEASE_EQUIV_DIR=$(RELEASE_DIFFERENCES_DIR) \
	  scripts/expect_failure.sh "against $(RELEASE_COMMIT), exit 1$$" $(RELEASE_EQUIV_RUN) $(RELEASE_RTL)
	python3 scripts/release_points.py --report $(RELEASE_DIFFERENCES_DIR)/pairs/report.json --expect tests/own/release_1_3_points.txt
	sed '/^unpaired/d' tests/own/release_1_3_points.txt > $(RELEASE_DIFFERENCES_DIR)/points_fault.txt
	scripts/expect_failure.sh "release_points: FAIL, registers without partner" \
	  python3 scripts/release_points.py --report $(RELEASE_DIFFERENCES_DIR)/pairs/report.json --expect $(RELEASE_DIFFERENCES_DIR)/points_fault.txt

# the release proof on hand-gated copies of release 1.0's RTL: the right gates pass, a missing enable term fails
# as a difference, and one that only the end of a run shows fails with the differing register named
# The patches apply to release 1.0's own rtl/, which the proof takes as its reference.
RELEASE_1_0 = 503945a
RELEASE_FAULTS = $(BUILD)/release_faults
RELEASE_FAULTS_ENV = RELEASE_COMMIT=$(RELEASE_1_0) RELEASE_PATCHES=
equiv-release-faults: $(KIT)/manifest.txt
	@rm -rf $(RELEASE_FAULTS)
	for copy in right wrong deep; do \
	  mkdir -p $(RELEASE_FAULTS)/$$copy && git archive $(RELEASE_1_0) rtl | tar -x -C $(RELEASE_FAULTS)/$$copy && \
	  patch -s -d $(RELEASE_FAULTS)/$$copy -p1 < tests/own/release_gate_$$copy.patch || exit 1; \
	done
	$(RELEASE_FAULTS_ENV) RELEASE_EQUIV_DIR=$(RELEASE_FAULTS)/right/proof $(RELEASE_EQUIV_RUN) $(RELEASE_FAULTS)/right/rtl
	$(RELEASE_FAULTS_ENV) RELEASE_EQUIV_DIR=$(RELEASE_FAULTS)/wrong/proof scripts/expect_failure.sh "against $(RELEASE_1_0), exit 1$$" \
	  $(RELEASE_EQUIV_RUN) $(RELEASE_FAULTS)/wrong/rtl
	$(RELEASE_FAULTS_ENV) RELEASE_EQUIV_DIR=$(RELEASE_FAULTS)/deep/proof RELEASE_EQUIV_WALL=120 \
	  scripts/expect_failure.sh "points that differ, with registers paired by name .*u_core.u_peak.candidate_value" \
	  $(RELEASE_EQUIV_RUN) $(RELEASE_FAULTS)/deep/rtl

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(STAMPS)

# reference model and generated cases
PYTEST = python3 -m pytest -q -p no:cacheprovider
model-test:
	$(PYTEST) model/test_model.py
	python3 model/gen_cases.py --check

# mutant survivors that no test can tell from the design, each proved equal to it on a patched copy of
# the RTL, and two mutants that the proof must find different: one that the faint case kills, and the
# one that drops lag 255 from the peak list, which the case lag255 kills (make peak-probe)
EQUAL_MUTANTS = run_nlog_in_idle accumulator_data_every_cycle eigen_chip_length_unreset
export MUTANT_DIR = $(BUILD)/mutants
# each engine's limit: with PDR alone the chip-length proof took up to 1,150 s beside the other CI stages (R36, R40);
# with PDR after signal correspondence beside it, it ends in seconds and the five proofs in under five minutes (R40)
export MUTANT_WALL ?= 1200
DIFFERENT_MUTANTS = eigen_length_im_bit11 peak_final_never
MUTANT_LOGS = $(MUTANT_DIR)/logs
# the proofs run side by side, one thread each, and every log is shown before the verdict
mutant-equiv: $(KIT)/manifest.txt
	@rm -rf $(MUTANT_LOGS) && mkdir -p $(MUTANT_LOGS)
	for mutant in $(EQUAL_MUTANTS); do \
	  { $(MUTANT_EQUIV_RUN) tests/own/mutant_$$mutant.patch > $(MUTANT_LOGS)/$$mutant.log 2>&1; echo $$? > $(MUTANT_LOGS)/$$mutant.exit; } & \
	done; \
	for mutant in $(DIFFERENT_MUTANTS); do \
	  { scripts/expect_failure.sh "$$mutant, differs" $(MUTANT_EQUIV_RUN) tests/own/mutant_$$mutant.patch > $(MUTANT_LOGS)/$$mutant.log 2>&1; \
	    echo $$? > $(MUTANT_LOGS)/$$mutant.exit; } & \
	done; \
	wait
	@status=0; for mutant in $(EQUAL_MUTANTS) $(DIFFERENT_MUTANTS); do \
	  echo "== $$mutant"; tail -3 $(MUTANT_LOGS)/$$mutant.log; \
	  [ "$$(cat $(MUTANT_LOGS)/$$mutant.exit 2>/dev/null)" = 0 ] || { echo "mutant-equiv: $$mutant failed"; status=1; }; \
	done; exit $$status

# each RTL assertion seen to fail in one testbench run on a faulty copy of the RTL; tests/own/assert_faults.txt
# lists each fault's patch, the testbench run and the assertion's message
ASSERT_WORK = $(BUILD)/assert
ASSERT_FAULTS = tests/own/assert_faults.txt
BENCH_SIM = $(GATE_SIM) --top $(DESIGN_TOP)_tb --lib $(STDCELL)/verilog/sg13g2_udp.v --lib $(STDCELL)/verilog/sg13g2_stdcell.v
BENCH_MODELS = $(KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(MACROS:%=$(KIT)/verilog/%.v)
assert-faults: $(KIT)/manifest.txt
	@rm -rf $(ASSERT_WORK)
	@grep -v '^#' $(ASSERT_FAULTS) | grep -q . || { echo "assert-faults: no faults listed"; exit 1; }
	grep -v '^#' $(ASSERT_FAULTS) | while read -r fault run message; do \
	  [ -n "$$fault" ] || continue; \
	  mkdir -p $(ASSERT_WORK)/$$fault && cp -r rtl $(ASSERT_WORK)/$$fault/ && \
	  patch -s -d $(ASSERT_WORK)/$$fault -p1 < tests/own/assert_$$fault.patch || exit 1; \
	  echo "+test=$$run" > $(ASSERT_WORK)/$$fault/run.args; \
	  echo "== $$fault in $$run"; \
	  scripts/expect_failure.sh "$$message" \
	    $(BENCH_SIM) --work $(ASSERT_WORK)/$$fault/sim --plusargs $(ASSERT_WORK)/$$fault/run.args \
	    $(BENCH_MODELS) $(RTL_FILES:%=$(ASSERT_WORK)/$$fault/%) tb/$(DESIGN_TOP)_tb.sv || exit 1; \
	done

# the last products of an aborted solve against the first cycle of a run started at once, for the design and
# survivor 23 at the specified HCLK, and for survivor 23 at an HCLK of 3 ns, where its lag job starts in the wait;
# then runs started at once after aborts in the lag and covariance phases, which a stray job can follow, checked
# the testbench ends a failed run with exit status 1, so the status of each run is its verdict
PROBE_WORK = $(BUILD)/probe
restart-probe: $(KIT)/manifest.txt
	@rm -rf $(PROBE_WORK)
	for copy in design mutant; do \
	  mkdir -p $(PROBE_WORK)/$$copy && cp -r rtl tb $(PROBE_WORK)/$$copy/ && \
	  patch -s -d $(PROBE_WORK)/$$copy -p1 < tests/own/restart_probe.patch || exit 1; \
	done
	patch -s -d $(PROBE_WORK)/mutant -p1 < tests/own/mutant_mode_lag_in_wait.patch
	printf '+test=restart_probe\n+limit_us=100000\n' > $(PROBE_WORK)/specified.args
	printf '+test=restart_probe\n+limit_us=100000\n+hclk_ns=3\n' > $(PROBE_WORK)/fast.args
	for run in design:specified mutant:specified; do \
	  copy=$${run%%:*}; clock=$${run#*:}; \
	  $(BENCH_SIM) --work $(PROBE_WORK)/$$copy/sim_$$clock --plusargs $(PROBE_WORK)/$$clock.args $(BENCH_MODELS) \
	    $(RTL_FILES:%=$(PROBE_WORK)/$$copy/%) $(PROBE_WORK)/$$copy/tb/$(DESIGN_TOP)_tb.sv > $(PROBE_WORK)/$${copy}_$${clock}.log 2>&1 \
	    || { grep 'FAIL' $(PROBE_WORK)/$${copy}_$${clock}.log; tail -3 $(PROBE_WORK)/$${copy}_$${clock}.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(PROBE_WORK)/$${copy}_$${clock}.log || exit 1; \
	  echo "== $$copy, $$clock HCLK"; grep '^PROBE' $(PROBE_WORK)/$${copy}_$${clock}.log; \
	done
	! $(BENCH_SIM) --work $(PROBE_WORK)/mutant/sim_fast --plusargs $(PROBE_WORK)/fast.args $(BENCH_MODELS) \
	  $(RTL_FILES:%=$(PROBE_WORK)/mutant/%) $(PROBE_WORK)/mutant/tb/$(DESIGN_TOP)_tb.sv > $(PROBE_WORK)/mutant_fast.log 2>&1
	grep -q 'a macro job started while the sequencer waited' $(PROBE_WORK)/mutant_fast.log
	@echo "== mutant, HCLK of 3 ns"; grep '^PROBE' $(PROBE_WORK)/mutant_fast.log
	printf '+test=restart_phases\n+limit_us=100000\n' > $(PROBE_WORK)/phases.args
	$(BENCH_SIM) --work $(PROBE_WORK)/design/sim_phases --plusargs $(PROBE_WORK)/phases.args $(BENCH_MODELS) \
	  $(RTL_FILES:%=$(PROBE_WORK)/design/%) $(PROBE_WORK)/design/tb/$(DESIGN_TOP)_tb.sv > $(PROBE_WORK)/design_phases.log 2>&1 \
	  || { grep 'FAIL\|ERROR' $(PROBE_WORK)/design_phases.log; tail -3 $(PROBE_WORK)/design_phases.log; exit 1; }
	@grep -q '^BENCH PASS' $(PROBE_WORK)/design_phases.log
	@echo "== design, restarts after aborts in the lag and covariance phases"; grep '^PROBE' $(PROBE_WORK)/design_phases.log

# a core reset during processing, with the first stage of the cap_enable copy held at 1 for the sample edge at which
# that of the busy copy takes the reset, as a late resolution would leave it. smp_ready must stay low on the design.
# The probe must fail on the base layers' RTL, whose smp_ready does not wait for busy to be seen low at two edges, and
# its split check must fail on a probe without the hold
READY_WORK = $(BUILD)/ready_probe
READY_FAILURE = BENCH FAIL ready_split: smp_ready rose [0-9]+ sample cycles after the core reset
ready-probe: $(KIT)/manifest.txt
	@rm -rf $(READY_WORK)
	for copy in design unmended; do \
	  mkdir -p $(READY_WORK)/$$copy && cp -r rtl tb $(READY_WORK)/$$copy/ && \
	  patch -s -d $(READY_WORK)/$$copy -p1 < tests/own/ready_split_probe.patch || exit 1; \
	done
	patch -R -s -d $(READY_WORK)/unmended -p1 < $(ECO_PATCH)
	printf '+test=ready_split\n' > $(READY_WORK)/design.args
	printf '+test=ready_split\n+keep_going\n' > $(READY_WORK)/fault.args
	$(BENCH_SIM) --work $(READY_WORK)/design/sim --plusargs $(READY_WORK)/design.args $(BENCH_MODELS) \
	  $(RTL_FILES:%=$(READY_WORK)/design/%) $(READY_WORK)/design/tb/$(DESIGN_TOP)_tb.sv > $(READY_WORK)/design.log 2>&1 \
	  || { grep 'FAIL' $(READY_WORK)/design.log; tail -3 $(READY_WORK)/design.log; exit 1; }
	@grep -q '^BENCH PASS' $(READY_WORK)/design.log
	@echo "== design"; grep '^PROBE' $(READY_WORK)/design.log
	scripts/expect_failure.sh "$(READY_FAILURE)" sh -c '$(BENCH_SIM) --work $(READY_WORK)/unmended/sim \
	  --plusargs $(READY_WORK)/fault.args $(BENCH_MODELS) $(RTL_FILES:%=$(READY_WORK)/unmended/%) \
	  $(READY_WORK)/unmended/tb/$(DESIGN_TOP)_tb.sv > $(READY_WORK)/unmended.log 2>&1; status=$$?; \
	  cat $(READY_WORK)/unmended.log; exit $$status'
	@echo "== unmended copy"; grep '^PROBE\|^BENCH FAIL' $(READY_WORK)/unmended.log
	mkdir -p $(READY_WORK)/unheld/tb
	sed '/^ *\(force\|release\) dut\.u_sync_cap_enable\.stage1/d' $(READY_WORK)/design/tb/$(DESIGN_TOP)_tb.sv \
	  > $(READY_WORK)/unheld/tb/$(DESIGN_TOP)_tb.sv
	! cmp -s $(READY_WORK)/unheld/tb/$(DESIGN_TOP)_tb.sv $(READY_WORK)/design/tb/$(DESIGN_TOP)_tb.sv \
	  || { echo "ready-probe: the hold was not taken out"; exit 1; }
	scripts/expect_failure.sh "BENCH FAIL ready_split: no split after the rst_core_n" \
	  $(BENCH_SIM) --work $(READY_WORK)/unheld/sim --plusargs $(READY_WORK)/fault.args $(BENCH_MODELS) \
	  $(RTL_FILES:%=$(READY_WORK)/design/%) $(READY_WORK)/unheld/tb/$(DESIGN_TOP)_tb.sv

# each exact outcome of the reset sweeps seen to fail once on a faulty copy of the RTL; tests/own/sweep_faults.txt
# lists each fault's patch, the run and the parts of the core reset run that meet it, and the message of its first failure
SWEEP_WORK = $(BUILD)/sweep_faults
SWEEP_FAULTS = tests/own/sweep_faults.txt
sweep-faults: $(KIT)/manifest.txt
	@rm -rf $(SWEEP_WORK)
	grep -v '^#' $(SWEEP_FAULTS) | while read -r fault run parts message; do \
	  [ -n "$$fault" ] || continue; \
	  mkdir -p $(SWEEP_WORK)/$$fault && cp -r rtl $(SWEEP_WORK)/$$fault/ && \
	  patch -s -d $(SWEEP_WORK)/$$fault -p1 < tests/own/sweep_$$fault.patch || exit 1; \
	  printf '+test=%s\n' $$run > $(SWEEP_WORK)/$$fault/run.args; \
	  [ "$$parts" = - ] || printf '+register_parts=%s\n' $$parts >> $(SWEEP_WORK)/$$fault/run.args; \
	  echo "== $$fault in $$run $$parts"; \
	  scripts/expect_failure.sh "$$message" \
	    $(BENCH_SIM) --work $(SWEEP_WORK)/$$fault/sim --plusargs $(SWEEP_WORK)/$$fault/run.args \
	    $(BENCH_MODELS) $(RTL_FILES:%=$(SWEEP_WORK)/$$fault/%) tb/$(DESIGN_TOP)_tb.sv || exit 1; \
	done

# survivor 97 of the mutant draw never takes lag 255 as a maximum; the core reset run restarts into the case
# lag255, whose fluctuation still rises at lag 255, and must fail on its peak words with exit status 1
PEAK_WORK = $(BUILD)/peak_probe
peak-probe: $(KIT)/manifest.txt
	@rm -rf $(PEAK_WORK) && mkdir -p $(PEAK_WORK)
	cp -r rtl $(PEAK_WORK)/ && patch -s -d $(PEAK_WORK) -p1 < tests/own/mutant_peak_final_never.patch
	printf '+test=core_reset\n' > $(PEAK_WORK)/run.args
	scripts/expect_failure.sh "BENCH FAIL core_reset: case lag255: RESULT [0-9]+ is 0x[0-9a-f]+, the model gives" \
	  $(BENCH_SIM) --work $(PEAK_WORK)/sim --plusargs $(PEAK_WORK)/run.args $(BENCH_MODELS) \
	  $(RTL_FILES:%=$(PEAK_WORK)/%) tb/$(DESIGN_TOP)_tb.sv

# sign-off checks that need only the sources
SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml
SIGNOFF_JOBS ?= 8
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

# whole sign-off of the routed block, from a clean checkout
# the kit's extra DRC rules, which the main configuration leaves out above 10,000 cells as a release run does
drc-extra: gds
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(BUILD)/$(DESIGN_TOP)_extra.toml
	signoff run $(BUILD)/$(DESIGN_TOP)_extra.toml -j $(SIGNOFF_JOBS) --only drc --out $(BUILD)/signoff/extra

# every endpoint constrained and every register clock pin clocked in each mode, spare flops included, on a netlist
ENDPOINT_CHECK = flow/endpoint_check.tcl flow/procs.tcl $(SDC_FILES)
define check_endpoints
	@mkdir -p $(2)
	@rm -f $(3)
	for mode in $(MODES); do \
	  ENDPOINT_NETLIST=$(1) SDC_FILE=constraints/$(DESIGN_TOP)_$$mode.sdc ENDPOINT_REPORT=$(2)/endpoints_$$mode.rpt \
	    $(TIMER_RUN) flow/endpoint_check.tcl > $(2)/endpoints_$$mode.log 2>&1 \
	    || { grep -v '^Warning: ' $(2)/endpoints_$$mode.log | tail -12; exit 1; }; \
	  echo "endpoints $$mode: $$(grep '^endpoints:' $(2)/endpoints_$$mode.log)" | tee -a $(3); \
	done
endef

# the spare stage's netlist, ahead of the clock tree
$(FLOW_DIR)/5_spares_endpoints.txt: $(FLOW_DIR)/5_spares.odb $(ENDPOINT_CHECK)
	$(call check_endpoints,$(FLOW_DIR)/5_spares.v,$(FLOW_DIR)/endpoints,$@)

# the final layout's netlist
.PHONY: endpoints
endpoints: $(FLOW_DIR)/9_final.odb $(ENDPOINT_CHECK)
	$(call check_endpoints,$(FLOW_DIR)/9_final.v,$(CHECKS),$(CHECKS)/endpoints.txt)

# the own checks run on the final netlist and layout even when the command fails, so every miss is seen
SIGNOFF_ARGS ?=
signoff: synth final gds handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-sim reset-sim CHECK_NETLIST=$(FLOW_DIR)/9_final.v || status=1; \
	$(MAKE) --no-print-directory figures TREE_DEF=$(FLOW_DIR)/9_final.def || status=1; \
	python3 scripts/check_withdrawn.py $(NETLIST) $(FLOW_DIR)/9_final.def $(FLOW_DIR)/9_final.v || status=1; \
	$(MAKE) --no-print-directory endpoints spare-report pin-table || status=1; \
	echo "signoff: command and own checks done, status $$status"; \
	exit $$status

# constraints and taps on the placed design
early: $(FLOW_DIR)/$(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/$(PLACED).def --out $(BUILD)/signoff/early

# equivalence and structure of the placed design, with its spare cells, ahead of the clock tree
PLACED_CHECKS = equiv,rtl,structure
.PHONY: placed-signoff
placed-signoff: $(FLOW_DIR)/$(PLACED).odb
	sed 's|^def = .*|def = "$(FLOW_DIR)/$(PLACED).def"|' $(SIGNOFF_CONFIG) > $(BUILD)/$(DESIGN_TOP)_placed.toml
	signoff run $(BUILD)/$(DESIGN_TOP)_placed.toml -j $(SIGNOFF_JOBS) --only $(PLACED_CHECKS) --out $(BUILD)/signoff/spares

# continuous integration: model, bench, mutant proofs, flow through the spare stage, checks, equivalence, early sign-off
CI_STAGES = model-test ci-bench
# the flow and the checks on the spare stage's netlist and DEF, then the faulty copies and probes, one after the other
CI_SERIAL = spares check spare-faults pin-table-placed equiv early assert-faults restart-probe ready-probe peak-probe sweep-faults
# the mutant proofs and the serial stages need nothing from the bench stage, so they run beside it, and their logs are
# shown at the end: the bench's two simulator builds each take one core for about 15 minutes; with the four fault and
# probe stages side by side the machine was loaded so far that a mutant proof ran out of time (R36)
CI_BACKGROUND = mutant-equiv ci-serial
# the bench stage is CI's longest and the mutant proofs have a time limit, so the serial stages, which end well before
# either, run at a lower priority and take only the cores that these leave free (CI's own run took 1,345 s, R36)
CI_NICE = ci-serial

# the bench checks of `make bench` without the mutant check, which `make signoff` and `make bench` run: its simulator
# build takes one core for another 15 minutes and its runs 9 more, which would hold CI past 20 minutes (R36)
.PHONY: ci-bench
ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench

.PHONY: ci-serial
ci-serial:
	@status=0; for stage in $(CI_SERIAL); do \
	  echo "== make $$stage"; \
	  $(MAKE) --no-print-directory $$stage || { status=1; echo "ci: make $$stage failed"; }; \
	done; exit $$status
ci:
	@$(MAKE) --no-print-directory kit
	@passed=0; failed=0; start=$$(date +%s); \
	for stage in $(CI_BACKGROUND); do \
	  case " $(CI_NICE) " in *" $$stage "*) priority="nice -n 10";; *) priority="";; esac; \
	  { $$priority $(MAKE) --no-print-directory $$stage > $(BUILD)/ci_$$stage.log 2>&1; echo $$? > $(BUILD)/ci_$$stage.exit; \
	    echo $$(( $$(date +%s) - start )) > $(BUILD)/ci_$$stage.seconds; } & \
	done; \
	for stage in $(CI_STAGES); do \
	  echo "== make $$stage"; \
	  if $(MAKE) --no-print-directory $$stage; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: make $$stage failed"; fi; \
	  echo "ci: make $$stage ended $$(( $$(date +%s) - start )) s after the start"; \
	done; \
	wait; \
	for stage in $(CI_BACKGROUND); do \
	  echo "== make $$stage (beside the other stages)"; cat $(BUILD)/ci_$$stage.log; \
	  if [ "$$(cat $(BUILD)/ci_$$stage.exit 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: make $$stage failed"; fi; \
	  echo "ci: make $$stage ended $$(cat $(BUILD)/ci_$$stage.seconds 2>/dev/null) s after the start"; \
	done; \
	echo "ci: $$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s; $$(nproc) cores"; \
	[ $$failed -eq 0 ]

# layout picture for the documents, drawn from the placed DEF
picture: $(FLOW_DIR)/$(PLACED).odb flow/image.tcl flow/libraries.tcl
	IMAGE_OUT=doc/images/placed.png IMAGE_RESOLUTION=3.5 QT_QPA_PLATFORM=offscreen $(IMAGE_RUN) flow/image.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail $(FLOW_DIR)/picture.log; exit 1; }

# the first placement with its spare cells highlighted, for the documents
spare-picture: $(FLOW_DIR)/$(PLACED).odb flow/spare_image.tcl flow/libraries.tcl
	rm -f doc/images/spares_placed.png
	IMAGE_DEF=$(FLOW_DIR)/$(PLACED).def IMAGE_OUT=doc/images/spares_placed.png IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  $(IMAGE_GUI_RUN) flow/spare_image.tcl > $(FLOW_DIR)/spare_picture.log 2>&1 || { tail $(FLOW_DIR)/spare_picture.log; exit 1; }
	test -s doc/images/spares_placed.png || { tail $(FLOW_DIR)/spare_picture.log; exit 1; }

# routed layout picture for the documents
routed-picture: $(FLOW_DIR)/9_final.odb flow/image.tcl flow/libraries.tcl
	IMAGE_DEF=$(FLOW_DIR)/9_final.def IMAGE_OUT=doc/images/routed.png IMAGE_RESOLUTION=3.5 QT_QPA_PLATFORM=offscreen $(IMAGE_RUN) flow/image.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail $(FLOW_DIR)/picture.log; exit 1; }

# own checks of netlists and layouts
CHECKS = $(BUILD)/checks
CHECK_NETLIST ?= $(FLOW_DIR)/$(PLACED).v
PLACED_DEF ?= $(FLOW_DIR)/$(PLACED).def
TREE_DEF ?= $(FLOW_DIR)/6_cts.def
CELL_MODELS = $(STDCELL)/verilog/sg13g2_udp.v $(STDCELL)/verilog/sg13g2_stdcell.v \
	$(KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(MACROS:%=$(KIT)/verilog/%.v)
FAULTS = $(CHECKS)/faults

.PHONY: scan-sim reset-sim figures own-checks own-faults scan-chains
own-checks: scan-sim reset-sim figures

scan-sim: $(KIT)/manifest.txt
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --settings flow/settings.tcl --cells $(CELL_MODELS) \
	  --bench scripts/scan_shift_tb.sv --simulator $(GATE_SIM) --work $(CHECKS)/scan

# ports, length and clock of each chain in the final netlist
SCAN_SETTINGS ?= flow/settings.tcl
scan-chains: $(FLOW_DIR)/9_final.odb $(KIT)/manifest.txt
	python3 scripts/scan_chains.py $(FLOW_DIR)/9_final.v --settings $(SCAN_SETTINGS) --cells $(CELL_MODELS)

reset-sim: $(KIT)/manifest.txt
	python3 scripts/reset_known.py $(CHECK_NETLIST) --cells $(CELL_MODELS) \
	  --bench scripts/reset_known_tb.sv --simulator $(GATE_SIM) --work $(CHECKS)/reset

figures: PNR_THREADS = 4
figures: $(KIT)/manifest.txt
	python3 scripts/layout_figures.py --placed-def $(PLACED_DEF) --tree-def $(TREE_DEF) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --interface doc/interface.rst \
	  --timer "$(PNR_RUN)" --work $(CHECKS)/layout --out $(CHECKS)/figures.txt

# each check seen to fail on a bad input made from the placed design
own-faults: $(KIT)/manifest.txt
	@mkdir -p $(FAULTS)
	for fault in scan_enable_cut reset_cut unparsed; do \
	  sed -f tests/own/$$fault.sed $(FLOW_DIR)/$(PLACED).v > $(FAULTS)/$$fault.v; \
	  ! cmp -s $(FLOW_DIR)/$(PLACED).v $(FAULTS)/$$fault.v || { echo "own-faults: $$fault.sed changed nothing"; exit 1; }; \
	done
	sed -f tests/own/outline.sed $(PLACED_DEF) > $(FAULTS)/outline.def
	scripts/expect_failure.sh "SCAN chain 7 length .* errors [1-9]" \
	  $(MAKE) --no-print-directory scan-sim CHECK_NETLIST=$(FAULTS)/scan_enable_cut.v CHECKS=$(FAULTS)
	scripts/expect_failure.sh "unparsed" \
	  $(MAKE) --no-print-directory scan-sim CHECK_NETLIST=$(FAULTS)/unparsed.v CHECKS=$(FAULTS)
	scripts/expect_failure.sh "RESET unknown HRESP" \
	  $(MAKE) --no-print-directory reset-sim CHECK_NETLIST=$(FAULTS)/reset_cut.v CHECKS=$(FAULTS)
	scripts/expect_failure.sh "FAIL, utilization; outline ratio; pin edges: smp_valid on N" \
	  $(MAKE) --no-print-directory figures PLACED_DEF=$(FAULTS)/outline.def CHECKS=$(FAULTS)
	scripts/expect_failure.sh "no clock tree on clk_core" \
	  $(MAKE) --no-print-directory figures TREE_DEF=$(PLACED_DEF) CHECKS=$(FAULTS)
	sed -e 's/^  clk_sample {6}$$/  clk_sample {7}/' -e 's/^  HCLK {7}$$/  HCLK {6}/' flow/settings.tcl > $(FAULTS)/swapped_chains.tcl
	scripts/expect_failure.sh "scan_chains: FAIL, chain 6 is clocked by \['clk_sample'\], wants HCLK" \
	  $(MAKE) --no-print-directory scan-chains SCAN_SETTINGS=$(FAULTS)/swapped_chains.tcl

# pins and outline of the abstract against the table written from release 1.2's abstract, which release 1.3 keeps
# the table is written once by pin-table-write from release 1.2's LEF (make eco-handoff at commit 0f6e5c7)
PIN_TABLE = flow/pins_release_1_2.txt
PIN_TABLE_RUN = python3 scripts/pin_table.py
PLACED_ABSTRACT = $(CHECKS)/placed_abstract
.PHONY: pin-table pin-table-placed pin-table-write
pin-table: $(HANDOFF_LEF)
	$(PIN_TABLE_RUN) check --lef $(HANDOFF_LEF) --table $(PIN_TABLE)

# the abstract of the placed layout, for CI, and the check seen to fail on a copy with one pin moved by 2 um
pin-table-placed: $(FLOW_DIR)/$(PLACED).odb flow/abstract.tcl flow/abstract.py
	@mkdir -p $(PLACED_ABSTRACT)
	FLOW_INPUT_DB=$(FLOW_DIR)/$(PLACED).odb ABSTRACT_LEF=$(PLACED_ABSTRACT)/abstract.lef \
	  $(PNR_RUN) -log $(PLACED_ABSTRACT)/abstract.log flow/abstract.tcl > /dev/null 2>&1 || { tail -20 $(PLACED_ABSTRACT)/abstract.log; exit 1; }
	flow/check_log.sh $(PLACED_ABSTRACT)/abstract.log
	python3 flow/abstract.py --abstract $(PLACED_ABSTRACT)/abstract.lef --def $(FLOW_DIR)/$(PLACED).def --tech-lef $(TECH_LEF) \
	  --interface doc/interface.rst --out $(PLACED_ABSTRACT)/$(DESIGN_TOP).lef
	$(PIN_TABLE_RUN) check --lef $(PLACED_ABSTRACT)/$(DESIGN_TOP).lef --table $(PIN_TABLE)
	awk '/^  PIN HSEL$$/ {pin = 1} pin && /RECT/ && !done {$$2 = $$2 + 2; $$4 = $$4 + 2; done = 1; $$0 = "      " $$0} {print}' \
	  $(PLACED_ABSTRACT)/$(DESIGN_TOP).lef > $(PLACED_ABSTRACT)/moved.lef
	! cmp -s $(PLACED_ABSTRACT)/moved.lef $(PLACED_ABSTRACT)/$(DESIGN_TOP).lef || { echo "pin-table-placed: the moved copy is unchanged"; exit 1; }
	scripts/expect_failure.sh "pin_table: FAIL, pin HSEL moved" $(PIN_TABLE_RUN) check --lef $(PLACED_ABSTRACT)/moved.lef --table $(PIN_TABLE)

pin-table-write:
	@test -n "$(PIN_TABLE_LEF)" || { echo "pin-table-write: set PIN_TABLE_LEF to release 1.2's LEF abstract"; exit 1; }
	$(PIN_TABLE_RUN) write --lef $(PIN_TABLE_LEF) --table $(PIN_TABLE) --release "1.2 (commit 0f6e5c7)"

# every spare cell with its master, place and nearest control register, for a metal-only fix on the final layout,
# and the spares held to their placed count, masters, places and tie nets at each later stage
SPARE_STAGES = spares:5_spares cts:6_cts groute:7_groute route:8_route resize:8_resize fill:9_filled eco:9_final
SPARE_REPORT = python3 scripts/spare_report.py --settings flow/settings.tcl --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	--synthesized $(BASE_SYNTH_DIR)/$(DESIGN_TOP).cells.txt
.PHONY: spare-report spare-faults
SPARE_REPORT_STAGES = --stage $(foreach entry,$(SPARE_STAGES),$(firstword $(subst :, ,$(entry)))=$(FLOW_DIR)/$(lastword $(subst :, ,$(entry))).def)
spare-report: $(FLOW_DIR)/9_final.odb
	$(SPARE_REPORT) --out $(CHECKS)/spares.txt --taken $(FLOW_DIR)/9_final_taken.txt $(SPARE_REPORT_STAGES)
	@[ -s $(FLOW_DIR)/9_final_taken.txt ] || exit 0; \
	sed '$$d' $(FLOW_DIR)/9_final_taken.txt > $(CHECKS)/taken_short.txt; \
	echo "spare-report: with the last taken cell left off the list, the fix's rewiring must fail the report"; \
	scripts/expect_failure.sh "spare_report: FAIL, eco: " \
	  $(SPARE_REPORT) --out $(CHECKS)/spares_short.txt --taken $(CHECKS)/taken_short.txt $(SPARE_REPORT_STAGES)

# the checks that set spare flops apart as unchained, each seen to fail on a spare flop renamed as a flop of the
# design; the endpoint check, which counts spare flops like any register, on a netlist with one spare flop's clock pin
# cut; and the spare report on a placed layout with one spare moved
SPARE_FAULTS = $(CHECKS)/spare_faults
spare-faults: $(FLOW_DIR)/$(PLACED).odb $(KIT)/manifest.txt $(ENDPOINT_CHECK)
	@mkdir -p $(SPARE_FAULTS)
	sed -f tests/own/spare_renamed.sed $(FLOW_DIR)/$(PLACED).v > $(SPARE_FAULTS)/renamed.v
	sed -f tests/own/spare_renamed.sed $(FLOW_DIR)/$(PLACED).def > $(SPARE_FAULTS)/renamed.def
	sed -f tests/own/spare_moved.sed $(FLOW_DIR)/$(PLACED).def > $(SPARE_FAULTS)/moved.def
	sed -f tests/own/spare_clock_cut.sed $(FLOW_DIR)/$(PLACED).v > $(SPARE_FAULTS)/clock_cut.v
	for copy in renamed.v:$(PLACED).v renamed.def:$(PLACED).def moved.def:$(PLACED).def clock_cut.v:$(PLACED).v; do \
	  ! cmp -s $(SPARE_FAULTS)/$${copy%%:*} $(FLOW_DIR)/$${copy#*:} || { echo "spare-faults: $${copy%%:*} changed nothing"; exit 1; }; \
	done
	ENDPOINT_NETLIST=$(SPARE_FAULTS)/clock_cut.v SDC_FILE=$(FUNC_SDC) ENDPOINT_REPORT=$(SPARE_FAULTS)/endpoints.rpt \
	  scripts/expect_failure.sh "unconstrained endpoints: 1 pins" $(TIMER_RUN) flow/endpoint_check.tcl
	scripts/expect_failure.sh "FAIL  [0-9]+ of [0-9]+ scan flops on 8 chains, 1 off chain \['stray_sdfrbpq_0'\]" \
	  $(CHECK_FLOORPLAN) --def $(SPARE_FAULTS)/renamed.def
	scripts/expect_failure.sh "FAIL  every scan enable comes from scan_en: 1 do not \['stray_sdfrbpq_0'\]" \
	  $(CHECK_FLOORPLAN) --def $(SPARE_FAULTS)/renamed.def
	scripts/expect_failure.sh "scan_shift: FAIL, 1 flops are on no chain \(stray_sdfrbpq_0\)" \
	  $(MAKE) --no-print-directory scan-sim CHECK_NETLIST=$(SPARE_FAULTS)/renamed.v CHECKS=$(SPARE_FAULTS)
	scripts/expect_failure.sh "scan_chains: FAIL, 1 flops are on no chain \(stray_sdfrbpq_0\)" \
	  python3 scripts/scan_chains.py $(SPARE_FAULTS)/renamed.v --settings flow/settings.tcl --cells $(CELL_MODELS)
	scripts/expect_failure.sh "stage moved .* 1 changed in master or place" \
	  $(SPARE_REPORT) --out $(SPARE_FAULTS)/spares.txt --stage spares=$(FLOW_DIR)/$(PLACED).def moved=$(SPARE_FAULTS)/moved.def

# enable duty of each register group on the workload, counted by a probe bound into the routed netlist
DUTY_WORK = $(BUILD)/duty
BUDGET_NETLIST ?= $(FLOW_DIR)/9_final.v
DUTY_PROBE = python3 scripts/duty_probe.py
.PHONY: duty
duty: $(DUTY_WORK)/duty.tsv
$(DUTY_WORK)/probe.sv $(DUTY_WORK)/flops.tsv &: $(BUDGET_NETLIST) scripts/duty_probe.py scripts/netlist_graph.py
	@mkdir -p $(DUTY_WORK)
	$(DUTY_PROBE) probe --netlist $(BUDGET_NETLIST) --liberty $(LIB_FILES_typ) --flops $(DUTY_WORK)/flops.tsv --probe $(DUTY_WORK)/probe.sv
$(DUTY_WORK)/workload.log: $(DUTY_WORK)/probe.sv $(BUDGET_NETLIST) tb/$(DESIGN_TOP)_tb.sv
	echo "+test=workload" > $(DUTY_WORK)/workload.args
	$(BENCH_SIM) --work $(DUTY_WORK)/sim --plusargs $(DUTY_WORK)/workload.args $(BENCH_MODELS) rtl/ifd_pkg.sv $(BUDGET_NETLIST) \
	  tb/$(DESIGN_TOP)_tb.sv $(DUTY_WORK)/probe.sv > $@.new 2>&1 || { grep 'FAIL' $@.new; tail -20 $@.new; exit 1; }
	grep -q '^BENCH PASS' $@.new
	mv $@.new $@
$(DUTY_WORK)/duty.tsv: $(DUTY_WORK)/workload.log $(DUTY_WORK)/flops.tsv
	$(DUTY_PROBE) table --flops $(DUTY_WORK)/flops.tsv --log $< --out $@

# power budget of the routed layout on the workload, by unit and register group, with the saving of each measure
BUDGET_WORK = $(BUILD)/budget
BUDGET_POWER ?= $(BUILD)/signoff/$(DESIGN_TOP)/power/instances.tsv
BUDGET_ACTIVITY ?= $(BUILD)/signoff/$(DESIGN_TOP)/activity/activity.tcl
BUDGET_TOTAL_MW ?= 48.68
BUDGET_STAGES = floorplan=$(FLOW_DIR)/1_floorplan.def scan=$(FLOW_DIR)/3_scan.def placement=$(FLOW_DIR)/$(PLACED).def \
	tree=$(FLOW_DIR)/6_cts.def global_route=$(FLOW_DIR)/7_groute.def routing=$(FLOW_DIR)/8_route.def fill=$(FLOW_DIR)/9_final.def
.PHONY: budget budget-faults
budget: $(DUTY_WORK)/duty.tsv
	@mkdir -p $(BUDGET_WORK)
	python3 scripts/power_budget.py --netlist $(BUDGET_NETLIST) --liberty $(LIB_FILES_typ) --power $(BUDGET_POWER) \
	  --duty $(DUTY_WORK)/duty.tsv --total-mw $(BUDGET_TOTAL_MW) --units $(BUDGET_WORK)/units.rst \
	  --groups $(BUDGET_WORK)/groups.rst --groups-tsv $(BUDGET_WORK)/groups.tsv --families $(BUDGET_WORK)/families.rst
	python3 scripts/power_savings.py --netlist $(BUDGET_NETLIST) --synthesized $(NETLIST) --liberty $(LIB_FILES_typ) \
	  --power $(BUDGET_POWER) --duty $(DUTY_WORK)/duty.tsv --activity $(BUDGET_ACTIVITY) --total-mw $(BUDGET_TOTAL_MW) \
	  --out $(BUDGET_WORK)/savings.rst
	python3 scripts/area_by_stage.py --liberty $(LIB_FILES_typ) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --stage synthesis=$(NETLIST) $(BUDGET_STAGES) --out $(BUDGET_WORK)/area.rst

# the budget's own checks, each seen to fail once: rows that miss the sign-off total, and a log without every group
budget-faults: $(DUTY_WORK)/duty.tsv
	@mkdir -p $(BUDGET_WORK)/faults
	grep -v 'DUTY_GROUP u_core.u_peak.last_value ' $(DUTY_WORK)/workload.log > $(BUDGET_WORK)/faults/workload.log
	scripts/expect_failure.sh "no count for 1 groups" \
	  $(DUTY_PROBE) table --flops $(DUTY_WORK)/flops.tsv --log $(BUDGET_WORK)/faults/workload.log --out $(BUDGET_WORK)/faults/duty.tsv
	scripts/expect_failure.sh "rows add up to 48.683 mW, not 48.6 mW" \
	  python3 scripts/power_budget.py --netlist $(BUDGET_NETLIST) --liberty $(LIB_FILES_typ) --power $(BUDGET_POWER) \
	  --duty $(DUTY_WORK)/duty.tsv --total-mw 48.6 --units $(BUDGET_WORK)/faults/units.rst \
	  --groups $(BUDGET_WORK)/faults/groups.rst --groups-tsv $(BUDGET_WORK)/faults/groups.tsv --families $(BUDGET_WORK)/faults/families.rst
