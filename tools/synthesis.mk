# Synthesis and equivalence check of the shadow sampler

LANES ?= 2
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
FUNC_SDC ?= constraints/shadow_sampler_func.sdc
SIGNOFF_DIR ?= /opt/signoff

SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC ?= $(SYNTH_DIR)/$(DESIGN_TOP).sdc
SLVT_BUDGET ?= 28

# Slow corner, LVT first, macros last
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_CELL_LIBS = $(foreach vt,LVT SLVT, \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
# The port driver of the constraints is an RVT buffer, so its library is read too and barred.
ASAP7_DRIVER_LIB = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
# The build's SRAM macro, its views and the bench's model of it
SRAM_MACRO ?= fakeram_256x64
SRAM_MODEL ?= tb/fakeram_256x64_model.sv
SRAM_LIB = $(ASAP7_DIR)/lib/NLDM/$(SRAM_MACRO).lib
SRAM_LEF = $(ASAP7_DIR)/lef/$(SRAM_MACRO).lef
SYNTH_LIBS = $(ASAP7_CELL_LIBS) $(ASAP7_DRIVER_LIB) $(SRAM_LIB)
SYNTH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(SRAM_LEF)

.PHONY: synth equiv FORCE

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# A change of LANES alone must rebuild the netlist.
$(SYNTH_DIR)/lanes: FORCE
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl design.json $(SYNTH_DIR)/lanes
	@echo "Synthesis of $(DESIGN_TOP) at LANES=$(LANES) into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run_record.json
	@gatesyn --run-record $(SYNTH_DIR)/run_record.json tools/synth.tcl \
	  top $(DESIGN_TOP) lanes $(LANES) out $(SYNTH_DIR) sdc $(FUNC_SDC) signoff_dir $(SIGNOFF_DIR) \
	  files "$(RTL_FILES)" libs "$(SYNTH_LIBS)" lefs "$(SYNTH_LEFS)" \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; grep -E "Warning|Error" $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "Warning|FLOW-04" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/vt_mix.txt
	@awk -v budget=$(SLVT_BUDGET) '/^SLVT share/ { share = $$3 + 0; found = 1 } \
	  END { if (!found) { print "no SLVT share in vt_mix.txt"; exit 1 } \
	        if (share > budget) { printf "SLVT share %.1f%% is over the budget of %s%%\n", share, budget; exit 1 } }' \
	  $(SYNTH_DIR)/vt_mix.txt || { rm -f $@; exit 1; }

$(SYNTH_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

# Equivalence of a netlist with the RTL in functional mode
# EQUIV_NETLIST may name a layout netlist with scan flops and stitched chains. The scan
# outputs are taken off both designs, because the RTL ties them low.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_LIBS = $(ASAP7_CELL_LIBS) $(SRAM_LIB)
EQUIV_COMMA := ,
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)

define remove_scan_out
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\(([^;]*)\)\s*;", text)
ports = [port.strip() for port in header.group(1).split(",")] if header else []
outputs = len(re.findall(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", text))
if "scan_out" not in ports or outputs != 1:
    sys.exit(f"{sys.argv[1]}: no scan_out port on the top")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
endef
export remove_scan_out

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@echo "Equivalence of $(EQUIV_NETLIST) with the RTL at LANES=$(LANES)"
	@gatesyn ref --top $(DESIGN_TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 40 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 -c "$$remove_scan_out" $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	cp tools/equiv.yaml $(EQUIV_DIR)/job.yaml
	@echo "liberty_files: ['$(subst $(EQUIV_SPACE),'$(EQUIV_COMMA) ',$(strip $(EQUIV_LIBS)))']" >> $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -n 40 eqcheck.log; exit 1; }
	@grep "Verdict" $(EQUIV_DIR)/eqcheck.log
