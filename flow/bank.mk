BANK_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BANK_OUTER_GOAL := $(.DEFAULT_GOAL)
BANK_WORK    ?= $(BANK_ROOT)/build/rcc_bank
BANK_RESULTS  = $(BANK_WORK)/results/asap7/rcc_bank/base
BANK_STAMPS   = $(BANK_WORK)/stamps
BANK_FLOW     = $(BANK_ROOT)/flow/bank
BANK_COMMON   = $(BANK_ROOT)/flow/common
include $(BANK_FLOW)/sources.mk

FLOW_HOME ?= /opt/orfs/flow

# SETTINGS FOR EVERY ORFS RUN
# The platform sets DONT_USE_CELLS itself, so only make's command line can add
# to it. DFFHQx4 has no scan twin. Synthesis must not pick scan flops, which
# the floorplan swaps in, but repair may size them.
BANK_THREADS        = 8
BANK_DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
BANK_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
BANK_SETTINGS       = NUM_CORES=$(BANK_THREADS) BANK_RTL=$(BANK_RTL)
BANK_STAMP_SETTINGS = NUM_CORES=$(BANK_THREADS) $(patsubst $(BANK_ROOT)/%,%,$(BANK_RTL)) \
                      $(BANK_DONT_USE_SYNTH) $(BANK_DONT_USE)
# Routing and the ECO rounds run on twelve threads, since from the tree on the bank
# is the only long run on the machine until the top's tree can start. The setting
# is private to those stages, so the stages before them keep eight.
bank-route bank-eco bank-fix bank-vt: private BANK_THREADS = 12

# The stage goals given to ORFS must run in order, also under make -j.
BANK_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(BANK_FLOW)/config.mk WORK_HOME=$(BANK_WORK) \
            BANK_BUILD=$(BANK_WORK) $(BANK_SETTINGS)
BANK_STAMP = python3 $(BANK_COMMON)/stamp.py --root $(BANK_ROOT)

# STAGE INPUTS
BANK_SETUP_INPUTS     = $(BANK_FLOW)/config.mk $(BANK_FLOW)/design.mk $(BANK_FLOW)/sources.mk \
                        $(BANK_ROOT)/flow/sdc/rcc_bank_func.sdc
BANK_SYNTH_INPUTS     = $(BANK_SETUP_INPUTS) $(BANK_FLOW)/synth.mk $(BANK_RTL_FILES)
BANK_FLOORPLAN_INPUTS = $(BANK_SETUP_INPUTS) $(BANK_FLOW)/floorplan.mk $(BANK_FLOW)/floorplan.py \
                        $(BANK_FLOW)/floorplan_procs.tcl $(BANK_FLOW)/pdn.tcl \
                        $(BANK_FLOW)/post_floorplan.tcl $(BANK_COMMON)/scan.tcl
BANK_PLACE_INPUTS     = $(BANK_SETUP_INPUTS) $(BANK_FLOW)/place.mk $(BANK_FLOW)/post_global_place.tcl \
                        $(BANK_FLOW)/post_detail_place.tcl $(BANK_COMMON)/scan.tcl \
                        $(BANK_COMMON)/report.tcl
BANK_CTS_INPUTS       = $(BANK_SETUP_INPUTS) $(BANK_FLOW)/cts.mk $(BANK_FLOW)/pre_cts.tcl \
                        $(BANK_FLOW)/post_cts.tcl $(BANK_COMMON)/clock.tcl $(BANK_COMMON)/report.tcl
BANK_ROUTE_INPUTS     = $(BANK_SETUP_INPUTS)
BANK_ECO_INPUTS       = $(BANK_SETUP_INPUTS) $(BANK_FLOW)/eco.mk $(BANK_FLOW)/eco.tcl
BANK_FIX_INPUTS       = $(BANK_ECO_INPUTS) $(BANK_FLOW)/eco_fix.mk $(BANK_FLOW)/eco_ports.tcl \
                        $(BANK_COMMON)/port_buffers.tcl
BANK_VT_INPUTS        = $(BANK_FIX_INPUTS) $(BANK_FLOW)/eco_vt.mk $(BANK_FLOW)/eco_vt.tcl
BANK_FINAL_INPUTS     = $(BANK_SETUP_INPUTS)
BANK_VIEW_INPUTS      = $(BANK_SETUP_INPUTS)

# Run a stage unless its stamp matches its inputs: $(1) stage, $(2) stage
# before, $(3) inputs, $(4) files it leaves, $(5) commands.
define bank_stage
	@if $(BANK_STAMP) check $(BANK_STAMPS)/$(1) $(if $(2),--after $(BANK_STAMPS)/$(2)) \
	    --settings '$(BANK_STAMP_SETTINGS)' $(addprefix --output ,$(4)) $(3); then \
	  echo "rcc_bank: $(1) is current"; \
	else \
	  rm -f $(BANK_STAMPS)/$(1) && \
	  $(5) && \
	  $(BANK_STAMP) write $(BANK_STAMPS)/$(1); \
	fi
endef

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-eco bank-fix bank-vt bank-final bank-views bank-check \
        bank-image bank-early bank-clean

bank-synth:
	$(call bank_stage,synth,,$(BANK_SYNTH_INPUTS),$(BANK_WORK)/synth.v, \
	  $(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys do-1_synth && \
	  cp $(BANK_RESULTS)/1_synth.odb $(BANK_WORK)/synth.odb && \
	  cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_WORK)/synth.v && \
	  cp $(BANK_WORK)/reports/asap7/rcc_bank/base/synth_stat.txt $(BANK_WORK)/synth_stat.txt)

# Macros are placed by the generated FOOTPRINT_TCL, so the stock macro placer
# is skipped by copying its input.
bank-floorplan: bank-synth
	$(call bank_stage,floorplan,synth,$(BANK_FLOORPLAN_INPUTS),$(BANK_WORK)/floorplan.odb, \
	  python3 $(BANK_FLOW)/floorplan.py --netlist $(BANK_RESULTS)/1_2_yosys.v \
	    --platform $(FLOW_HOME)/platforms/asap7 --pdn $(BANK_FLOW)/pdn.tcl \
	    --out $(BANK_WORK)/floorplan && \
	  $(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' do-2_1_floorplan && \
	  cp $(BANK_RESULTS)/2_1_floorplan.odb $(BANK_RESULTS)/2_2_floorplan_macro.odb && \
	  $(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	    do-2_floorplan do-2_floorplan.sdc && \
	  cp $(BANK_RESULTS)/2_floorplan.odb $(BANK_WORK)/floorplan.odb)

bank-place: bank-floorplan
	$(call bank_stage,place,floorplan,$(BANK_PLACE_INPUTS),$(BANK_WORK)/placed.odb, \
	  $(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop \
	    do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  cp $(BANK_RESULTS)/3_place.odb $(BANK_WORK)/placed.odb && \
	  cp $(BANK_RESULTS)/3_place.sdc $(BANK_WORK)/placed.sdc)

bank-cts: bank-place
	$(call bank_stage,cts,place,$(BANK_CTS_INPUTS),$(BANK_WORK)/cts.odb, \
	  $(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' do-4_1_cts do-4_cts && \
	  cp $(BANK_RESULTS)/4_cts.odb $(BANK_WORK)/cts.odb)

bank-route: bank-cts
	$(call bank_stage,route,cts,$(BANK_ROUTE_INPUTS),$(BANK_WORK)/routed.odb, \
	  $(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' do-5_1_grt do-5_2_route do-5_3_fillcell \
	    do-5_route do-5_route.sdc && \
	  cp $(BANK_RESULTS)/5_route.odb $(BANK_WORK)/routed.odb)

# POST-ROUTE ECO
# Repair on extracted parasitics, then detailed routing again. The ECO starts from the router's
# own 5_3_fillcell, so it can run again, and each round's result takes the place of 5_route.
# $(1) the round's settings, $(2) its result.
define bank_eco_round
	rm -f $(BANK_RESULTS)/$(2).odb $(BANK_RESULTS)/$(2).sdc && \
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(BANK_FLOW)/$(1) \
	  WORK_HOME=$(BANK_WORK) BANK_BUILD=$(BANK_WORK) $(BANK_SETTINGS) \
	  DONT_USE_CELLS='$(BANK_DONT_USE)' run RUN_SCRIPT=$(BANK_FLOW)/eco.tcl RUN_LOG_NAME_STEM=$(2) && \
	cp $(BANK_RESULTS)/$(2).odb $(BANK_RESULTS)/5_route.odb && \
	cp $(BANK_RESULTS)/$(2).sdc $(BANK_RESULTS)/5_route.sdc
endef

bank-eco: bank-route
	$(call bank_stage,eco,route,$(BANK_ECO_INPUTS),$(BANK_WORK)/eco.odb, \
	  $(call bank_eco_round,eco.mk,5_4_eco) && cp $(BANK_RESULTS)/5_4_eco.odb $(BANK_WORK)/eco.odb)

# The fix round repairs again on the first round's extracted wires and routes every signal net
# again (eco_fix.mk).
bank-fix: bank-eco
	$(call bank_stage,fix,eco,$(BANK_FIX_INPUTS),$(BANK_WORK)/fix.odb, \
	  $(call bank_eco_round,eco_fix.mk,5_5_fix) && cp $(BANK_RESULTS)/5_5_fix.odb $(BANK_WORK)/fix.odb)

# The Vt round swaps cells on the paths still under its margin for faster-Vt twins of the same
# footprint, and keeps every wire (eco_vt.mk).
bank-vt: bank-fix
	$(call bank_stage,vt,fix,$(BANK_VT_INPUTS),$(BANK_WORK)/vt.odb, \
	  rm -f $(BANK_RESULTS)/5_6_vt.odb $(BANK_RESULTS)/5_6_vt.sdc && \
	  $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(BANK_FLOW)/eco_vt.mk \
	    WORK_HOME=$(BANK_WORK) BANK_BUILD=$(BANK_WORK) $(BANK_SETTINGS) \
	    DONT_USE_CELLS='$(BANK_DONT_USE)' run RUN_SCRIPT=$(BANK_FLOW)/eco_vt.tcl RUN_LOG_NAME_STEM=5_6_vt && \
	  cp $(BANK_RESULTS)/5_6_vt.odb $(BANK_RESULTS)/5_route.odb && \
	  cp $(BANK_RESULTS)/5_6_vt.sdc $(BANK_RESULTS)/5_route.sdc && \
	  cp $(BANK_RESULTS)/5_6_vt.odb $(BANK_WORK)/vt.odb)

# Density fill, the final database with its extracted parasitics, and the GDS.
bank-final: bank-vt
	$(call bank_stage,final,vt,$(BANK_FINAL_INPUTS),$(BANK_WORK)/final.odb $(BANK_WORK)/final.gds, \
	  $(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	    do-6_report do-gds && \
	  cp $(BANK_RESULTS)/6_final.odb $(BANK_WORK)/final.odb && \
	  cp $(BANK_RESULTS)/6_final.gds $(BANK_WORK)/final.gds)

# HAND-OFF VIEWS
# One session a corner, since with several corners loaded the fast view gets
# the slow clock-to-output. The views are written from a copy of the SDC
# without set_driving_cell, which write_timing_model would count into every
# arc. The stock abstract step reads 6_final.sdc, which is a copy of
# 5_route.sdc and is restored from it afterwards. Each library gets a name of
# its own, since a timer keeps one library a name.
BANK_VIEWS_DIR = $(BANK_WORK)/views
BANK_VIEW_CORNERS = slow fast typical
BANK_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
BANK_TYPICAL_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
                      $(wildcard $(BANK_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) \
                    $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeram_32x46 \
                      fakeregfile_32x46,$(BANK_NLDM)/$(macro).lib)

bank-views: bank-final
	$(call bank_stage,views,final,$(BANK_VIEW_INPUTS),$(BANK_VIEWS_DIR)/rcc_bank.lef, \
	  mkdir -p $(BANK_VIEWS_DIR) && \
	  grep -v '^set_driving_cell' $(BANK_RESULTS)/6_final.sdc > $(BANK_VIEWS_DIR)/rcc_bank.sdc && \
	  cp $(BANK_VIEWS_DIR)/rcc_bank.sdc $(BANK_RESULTS)/6_final.sdc && \
	  for corner in $(BANK_VIEW_CORNERS); do \
	    $(BANK_ORFS) CORNERS=$$corner TYPICAL_LIB_FILES='$(strip $(BANK_TYPICAL_LIBS))' \
	      do-generate_abstract || exit 1; \
	    sed "1s/^library (rcc_bank)/library (rcc_bank_$$corner)/" \
	      $(BANK_RESULTS)/rcc_bank_$$corner.lib > $(BANK_VIEWS_DIR)/rcc_bank_$$corner.lib || exit 1; \
	  done && \
	  cp $(BANK_RESULTS)/5_route.sdc $(BANK_RESULTS)/6_final.sdc && \
	  cp $(BANK_RESULTS)/rcc_bank.lef $(BANK_VIEWS_DIR)/rcc_bank.lef && \
	  cp $(BANK_RESULTS)/6_final.v $(BANK_VIEWS_DIR)/rcc_bank.v && \
	  cp $(BANK_RESULTS)/6_final.spef $(BANK_VIEWS_DIR)/rcc_bank.spef && \
	  cp $(BANK_WORK)/final.gds $(BANK_VIEWS_DIR)/rcc_bank.gds)

bank-check: bank-place
	python3 $(BANK_ROOT)/scripts/check_floorplan.py $(BANK_WORK)/placed.odb \
	  --floorplan $(BANK_WORK)/floorplan/floorplan.json --config $(BANK_FLOW)/config.mk

bank-image: bank-place
	$(BANK_COMMON)/save_image.sh $(BANK_WORK)/placed.odb $(BANK_WORK)/rcc_bank_placed.png 420

bank-early: bank-place
	signoff run $(BANK_ROOT)/signoff/rcc_bank.toml --early $(BANK_WORK)/placed.odb

bank-clean:
	rm -rf $(BANK_WORK)

# Leave the default goal to the makefile that includes this one.
.DEFAULT_GOAL := $(BANK_OUTER_GOAL)
