# ============================================================================
# equiv.mk : placed cluster against its RTL in eqcheck
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
EQUIV_LEVEL    ?= conv_cluster
EQUIV_DB       ?= build/$(EQUIV_LEVEL)/place.odb
EQUIV_NETLIST  ?=
EQUIV_RTL      ?= rtl/conv_pkg.sv $(filter-out rtl/conv_pkg.sv,$(wildcard rtl/*.sv))
EQUIV_WALL     ?= 1800
EQUIV_PLATFORM ?= /opt/orfs/flow/platforms/asap7
EQUIV_LIB_DIR  := $(EQUIV_PLATFORM)/lib/NLDM
EQUIV_LIBS     := $(foreach vt,RVT LVT SLVT, \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the build folder's real path with the inputs one
# folder below.
EQUIV_WORK     ?= $(realpath build)/checks/equiv/$(EQUIV_LEVEL)

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIB_LIST := [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Scan is compared in functional mode: scan_en is held low and the scan
# outputs, which the RTL ties low, leave both designs.
.PHONY: check-equiv

check-equiv:
	@rm -rf $(EQUIV_WORK) && mkdir -p $(EQUIV_WORK)/ref $(EQUIV_WORK)/net
	@start=$$(date +%s); \
	if [ -n "$(EQUIV_NETLIST)" ]; then \
	  cp $(EQUIV_NETLIST) $(EQUIV_WORK)/net/placed.v || exit 1; \
	else \
	  EQUIV_DB=$(abspath $(EQUIV_DB)) EQUIV_NETLIST=$(EQUIV_WORK)/net/placed.v \
	    laypnr -exit -no_splash -threads 4 -log $(EQUIV_WORK)/netlist.log tools/equiv_netlist.tcl > /dev/null 2>&1 \
	    || { echo "equiv: netlist not written, see $(EQUIV_WORK)/netlist.log"; exit 1; }; \
	fi; \
	python3 checks/strip_port.py $(EQUIV_WORK)/net/placed.v $(EQUIV_WORK)/net/$(EQUIV_LEVEL).v scan_out \
	  || exit 1; \
	gatesyn ref --top $(EQUIV_LEVEL) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_WORK)/ref/findings.txt -o $(EQUIV_WORK)/ref/ref.v $(EQUIV_RTL) \
	  > $(EQUIV_WORK)/ref.log 2>&1 \
	  || { echo "equiv: reference not written, see $(EQUIV_WORK)/ref.log"; exit 1; }; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/$(EQUIV_LEVEL).v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQUIV_LEVEL)'"; \
	  echo "verilog_design2_top: '$(EQUIV_LEVEL)'"; \
	  echo "liberty_files: $(EQUIV_LIB_LIST)"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_WORK)/job.yaml; \
	cd $(EQUIV_WORK) && eqcheck --config job.yaml > run.log 2>&1; \
	code=$$?; \
	tail -5 run.log | tee summary.txt; \
	echo "exit $$code, $$(( $$(date +%s) - start )) s" | tee -a summary.txt; \
	test $$code -eq 0
