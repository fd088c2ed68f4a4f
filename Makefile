DESIGN_TOP = gorgona_ifd
LANES ?=

RTL_FILES ?= rtl/ifd_pkg.sv $(filter-out rtl/ifd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC = constraints/$(DESIGN_TOP)_func.sdc
SHIFT_SDC = constraints/$(DESIGN_TOP)_shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) constraints/$(DESIGN_TOP)_common.sdc

BUILD = build
KIT = $(BUILD)/kit
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
STAMPS = $(FLOW_DIR)/stamps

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
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*
export NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
export RESULTS_DIR = $(FLOW_DIR)
export SDC_FILE = $(FUNC_SDC)
export SHIFT_SDC

.PHONY: all kit synth floorplan grid scan place detail check equiv clean-flow versions FORCE \
	model-test bench early ci picture
all: detail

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

synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/check_withdrawn.py $@
	cat $(SYNTH_DIR)/$(DESIGN_TOP).cells.txt

# layout stages
FLOW_SCRIPTS = flow/settings.tcl flow/load.tcl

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
$(eval $(call stage,place,flow/place.tcl flow/scan_stitch.tcl,$(FLOW_DIR)/3_scan.odb,4_place,FLOW_INPUT_DB=$(FLOW_DIR)/3_scan.odb))
$(eval $(call stage,detail,flow/detail.tcl flow/report.tcl,$(FLOW_DIR)/4_place.odb,5_detail,FLOW_INPUT_DB=$(FLOW_DIR)/4_place.odb))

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
detail: $(FLOW_DIR)/5_detail.odb $(REPORTS)/5_detail_func.summary $(REPORTS)/5_detail_shift.summary $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/5_detail.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(IMAGE_RUN) flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 || { tail $(FLOW_DIR)/image.log; exit 1; }

# checks
check: $(FLOW_DIR)/5_detail.odb
	python3 scripts/check_withdrawn.py $(NETLIST) $(FLOW_DIR)/5_detail.def $(FLOW_DIR)/5_detail.v
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/5_detail.def --settings flow/settings.tcl --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# equivalence of the placed netlist with the RTL
export EQUIV_DIR = $(BUILD)/equiv
equiv: $(FLOW_DIR)/5_detail.odb
	$(EQUIV_RUN) $(FLOW_DIR)/5_detail.v

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(STAMPS)

# reference model and generated cases
PYTEST = python3 -m pytest -q -p no:cacheprovider
model-test:
	$(PYTEST) model/test_model.py
	python3 model/gen_cases.py --check

# sign-off checks that need only the sources
SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml
SIGNOFF_JOBS ?= 8
BENCH_CHECKS ?= lock,design,bench
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

# constraints and taps on the placed design
early: $(FLOW_DIR)/5_detail.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/5_detail.def --out $(BUILD)/signoff/early

# continuous integration: model, bench, flow through placement, checks, equivalence, early sign-off
ci: model-test bench detail check equiv early

# layout picture for the documents, drawn from the placed DEF
picture: $(FLOW_DIR)/5_detail.odb flow/image.tcl
	IMAGE_OUT=doc/images/placed.png IMAGE_RESOLUTION=3.5 QT_QPA_PLATFORM=offscreen $(IMAGE_RUN) flow/image.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail $(FLOW_DIR)/picture.log; exit 1; }
