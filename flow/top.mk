TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/top)
include $(TOP_FLOW_DIR)/sources.mk

FLOW_HOME     ?= /opt/orfs/flow
TOP_BUILD     ?= $(TOP_SOURCES_DIR)/build/rcc_top
TOP_STAMPS     = $(TOP_BUILD)/stamps
TOP_FLOORPLAN  = $(TOP_BUILD)/floorplan
TOP_RESULTS    = $(TOP_BUILD)/orfs/results/asap7/rcc_top/base
BANK_VIEWS    ?= $(TOP_BUILD)/bank
BANK_VIEW_FILES = $(BANK_VIEWS)/rcc_bank.lef $(BANK_VIEWS)/rcc_bank_slow.lib $(BANK_VIEWS)/rcc_bank_fast.lib
TECH_LEF_FILE  = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Flows run on four threads, and routing on eight. DFFHQx4 has no scan twin, so flops map to
# DFFHQN, which the floorplan swaps for scan flops. Synthesis must not pick scan flops, but repair
# may size them. The platform sets DONT_USE_CELLS itself, so only the command line can add to it.
# After synthesis the platform's weak cells stay barred except the hold buffers HB1xp67 to HB4xp67,
# which repair needs at the fabric and link inputs (run 13's tree: 1,005 buffers of BUFx2 and
# still 648 input pins short of hold).
TOP_CORES          = 4
TOP_ROUTE_CORES    = 8
TOP_DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_WEAK_CELLS     = *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                     AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7*
TOP_DONT_USE       = *x1p*_ASAP7* $(TOP_WEAK_CELLS) ICG* DFFHQx4_ASAP7*
# The stage goals given to ORFS must run in order, also under make -j.
TOP_ORFS_BASE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
                WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=$(TOP_CORES) TOP_BUILD=$(TOP_BUILD) \
                TOP_FLOORPLAN=$(TOP_FLOORPLAN)
TOP_ORFS = $(TOP_ORFS_BASE) BANK_VIEWS=$(BANK_VIEWS)

# From the clock tree on, the top times the banks with the views of the routed bank, whose clock
# latency the tree must balance. The footprint and pins are those of the placed bank's abstract.
BANK_FINAL_VIEWS ?= $(TOP_SOURCES_DIR)/build/rcc_bank/views
BANK_FINAL_VIEW_FILES = $(BANK_FINAL_VIEWS)/rcc_bank_slow.lib $(BANK_FINAL_VIEWS)/rcc_bank_fast.lib
BANK_GDS ?= $(TOP_SOURCES_DIR)/build/rcc_bank/final.gds
TOP_ORFS_FINAL = $(TOP_ORFS_BASE) BANK_VIEWS=$(BANK_FINAL_VIEWS) BANK_GDS=$(BANK_GDS)

# A trial of the top's later stages can read a kept copy of an earlier bank's views and GDS, given
# as BANK_FINAL_VIEWS and BANK_GDS with TOP_BANK_ROUTED and TOP_BANK_FINAL empty, while the bank is
# being rebuilt. The keys hold the views' content, so the stages run again on the new bank's.
TOP_BANK_ROUTED ?= bank-views
TOP_BANK_FINAL  ?= bank-final

# CONTENT KEYS
# A stage reruns when the key of its inputs changes. A key file is rewritten only when its
# content changes, so its date moves with the content and not with the inputs' dates.
define top_key
	@mkdir -p $(@D)
	@for file in $(1); do test -f "$$file" || { echo "$@: missing input $$file"; exit 1; }; done
	@( for file in $(1); do echo "$$file"; sha256sum < "$$file"; done; echo '$(2)' ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route-passes top-route top-eco top-final top-bank-views top-clean FORCE_TOP

# PARTITION VIEWS
# The abstract of the bank's placed database (bank.mk), written one corner a session from a copy
# of its SDC without set_driving_cell, because write_timing_model counts the clock driver into
# every arc. Each view gets a library name of its own, since the timer keeps one library a name.
BANK_BUILD  ?= $(TOP_SOURCES_DIR)/build/rcc_bank
TOP_BANK_WORK = $(TOP_BUILD)/bank_abstract
TOP_BANK_RESULTS = $(TOP_BANK_WORK)/results/asap7/rcc_bank/base
TOP_BANK_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_SOURCES_DIR)/flow/bank/config.mk \
            WORK_HOME=$(TOP_BANK_WORK) BANK_BUILD=$(BANK_BUILD) NUM_CORES=$(TOP_CORES) ABSTRACT_SOURCE=3_place

$(TOP_STAMPS)/bank.key: FORCE_TOP | bank-place
	$(call top_key,$(BANK_BUILD)/placed.odb $(BANK_BUILD)/placed.sdc)

$(TOP_BUILD)/bank/rcc_bank.lef: $(TOP_STAMPS)/bank.key
	rm -rf $(TOP_BANK_WORK)
	mkdir -p $(TOP_BANK_RESULTS) $(TOP_BUILD)/bank
	cp $(BANK_BUILD)/placed.odb $(TOP_BANK_RESULTS)/3_place.odb
	grep -v '^set_driving_cell' $(BANK_BUILD)/placed.sdc > $(TOP_BANK_RESULTS)/3_place.sdc
	$(TOP_BANK_ORFS) CORNERS=slow do-generate_abstract
	$(TOP_BANK_ORFS) CORNERS=fast do-generate_abstract
	sed '1s/^library (rcc_bank)/library (rcc_bank_slow)/' $(TOP_BANK_RESULTS)/rcc_bank_slow.lib > $(TOP_BUILD)/bank/rcc_bank_slow.lib
	sed '1s/^library (rcc_bank)/library (rcc_bank_fast)/' $(TOP_BANK_RESULTS)/rcc_bank_fast.lib > $(TOP_BUILD)/bank/rcc_bank_fast.lib
	cp $(TOP_BANK_RESULTS)/rcc_bank.lef $@

$(TOP_BUILD)/bank/rcc_bank_slow.lib $(TOP_BUILD)/bank/rcc_bank_fast.lib: $(TOP_BUILD)/bank/rcc_bank.lef

top-bank-views: $(TOP_BUILD)/bank/rcc_bank.lef

# SYNTHESIS
# The netlist and the constraints are two steps, so that a change of the SDC alone reads it into a
# new database without running Yosys again. Yosys sees the bank as a black box, so only the bank's
# port list, and not its timing, counts for the netlist.
$(TOP_BUILD)/bank_ports.txt: $(BANK_VIEW_FILES)
	mkdir -p $(@D)
	grep -E '^ *(pin|bus) *\(|^ *direction' $(BANK_VIEWS)/rcc_bank_slow.lib > $@

$(TOP_STAMPS)/yosys.key: FORCE_TOP $(TOP_BUILD)/bank_ports.txt
	$(call top_key,$(TOP_VERILOG_FILES) $(TOP_BUILD)/bank_ports.txt \
	  $(TOP_FLOW_DIR)/config.mk $(TOP_FLOW_DIR)/sources.mk $(TOP_FLOW_DIR)/synth.mk,$(TOP_DONT_USE_SYNTH))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/yosys.key
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys

$(TOP_STAMPS)/synth.key: FORCE_TOP $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/bank_ports.txt
	$(call top_key,$(TOP_STAMPS)/yosys.key $(TOP_SDC_FILES) $(BANK_VIEW_FILES))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.key
	cp $(firstword $(TOP_SDC_FILES)) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_SYNTH)' do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

top-synth: $(TOP_RESULTS)/1_synth.odb

# FLOORPLAN
# The spine's height follows the synthesized cell area as well as the wires along it.
TOP_SYNTH_STAT = $(TOP_BUILD)/orfs/reports/asap7/rcc_top/base/synth_stat.txt

$(TOP_STAMPS)/generator.key: FORCE_TOP $(TOP_RESULTS)/1_2_yosys.v
	$(call top_key,$(TOP_FLOW_DIR)/floorplan.py $(BANK_VIEWS)/rcc_bank.lef $(TECH_LEF_FILE) $(TOP_SYNTH_STAT))

$(TOP_FLOORPLAN)/floorplan.rpt: $(TOP_STAMPS)/generator.key
	python3 $(TOP_FLOW_DIR)/floorplan.py --bank-lef $(BANK_VIEWS)/rcc_bank.lef \
	  --synth-stat $(TOP_SYNTH_STAT) --tech-lef $(TECH_LEF_FILE) --out $(TOP_FLOORPLAN)

$(TOP_STAMPS)/floorplan.key: FORCE_TOP $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN)/floorplan.rpt
	$(call top_key,$(TOP_STAMPS)/synth.key $(TOP_RESULTS)/1_2_yosys.v $(wildcard $(TOP_FLOORPLAN)/*) \
	  $(TOP_FLOW_DIR)/floorplan.mk $(TOP_FLOW_DIR)/post_floorplan.tcl $(TOP_FLOW_DIR)/power_sources.tcl \
	  $(TOP_SOURCES_DIR)/flow/common/scan.tcl,$(TOP_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.key
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# PLACEMENT
$(TOP_STAMPS)/place.key: FORCE_TOP $(TOP_RESULTS)/2_floorplan.odb
	$(call top_key,$(TOP_STAMPS)/floorplan.key $(TOP_FLOW_DIR)/place.mk $(TOP_FLOW_DIR)/pre_global_place.tcl \
	  $(TOP_FLOW_DIR)/post_global_place.tcl $(TOP_FLOW_DIR)/scan_chains.tcl $(TOP_FLOW_DIR)/scan_enable.tcl \
	  $(TOP_FLOW_DIR)/post_detail_place.tcl $(TOP_FLOW_DIR)/channel_sides.tcl $(TOP_FLOW_DIR)/off_banks.tcl \
	  $(TOP_SOURCES_DIR)/flow/common/scan.tcl \
	  $(TOP_SOURCES_DIR)/flow/common/port_buffers.tcl $(TOP_SOURCES_DIR)/flow/common/report.tcl \
	  $(TOP_FLOW_DIR)/partition_buffers.tcl $(TOP_FLOW_DIR)/partition_clocks.tcl,$(TOP_DONT_USE))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.key
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-place

top-place: $(TOP_RESULTS)/3_place.odb

# CLOCK TREE
# After the tree, setup repair takes the worst tenth of the failing endpoints, as placement
# does. Run 11's tree left 6,749 endpoints failing, most of them on wires from the banks' ports,
# and run 10's repair of all of them was stopped unfinished at -430 ps.
TOP_LATE_REPAIR = TNS_END_PERCENT=10

$(TOP_STAMPS)/cts.key: FORCE_TOP $(TOP_RESULTS)/3_place.odb | $(TOP_BANK_ROUTED)
	$(call top_key,$(TOP_STAMPS)/place.key $(TOP_FLOW_DIR)/cts.mk $(TOP_FLOW_DIR)/pre_cts.tcl \
	  $(TOP_FLOW_DIR)/post_cts.tcl $(TOP_FLOW_DIR)/port_clocks.tcl $(TOP_FLOW_DIR)/off_banks.tcl \
	  $(TOP_SOURCES_DIR)/flow/common/clock.tcl $(TOP_FLOW_DIR)/partition_clocks.tcl \
	  $(TOP_SOURCES_DIR)/flow/common/report.tcl \
	  $(BANK_FINAL_VIEW_FILES),$(TOP_DONT_USE) $(TOP_LATE_REPAIR))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.key
	$(TOP_ORFS_FINAL) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_LATE_REPAIR) do-cts

top-cts: $(TOP_RESULTS)/4_cts.odb

# ROUTING
# Global routing and each pass of detailed routing are stages of their own, so that a stopped
# detailed route starts again from the last pass written.
$(TOP_STAMPS)/grt.key: FORCE_TOP $(TOP_RESULTS)/4_cts.odb
	$(call top_key,$(TOP_STAMPS)/cts.key $(TOP_FLOW_DIR)/route.mk $(TOP_FLOW_DIR)/pre_global_route.tcl \
	  $(TOP_FLOW_DIR)/off_banks.tcl,$(TOP_DONT_USE) $(TOP_LATE_REPAIR))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.key
	$(TOP_ORFS_FINAL) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_LATE_REPAIR) do-5_1_grt

# ROUTE PASSES
# The detailed route runs in passes, each an OpenROAD session of its own that writes its
# database with whatever violations are left, because the whole route of the top takes longer
# than the runs of one working session can hold. Pass 1 gives the router its first iteration
# from the global routes (route_pass.tcl); each later pass steps on through the router's own
# schedule of iterations on the wires of the pass before (route_continue.tcl), from the first
# iteration that no earlier pass ran. A pass whose input has no violation left copies it. The
# last pass's database goes on to fill. A pass's key holds the key before it, so added passes
# leave earlier ones current. Each pass has its thread count in its key. A later pass's first
# step routes every tile again (route_continue.tcl), and a pass that starts among the schedule's
# iterations near violations has an untried start (on the bank that start's check step stopped
# with DRT-1231). So the passes break only before the schedule's iterations that rip up every
# net (1, 17, 25, 33 and on): pass 2 runs iterations 1 to 16 and pass 3 iterations 17 to 46, each
# ending early once no violation is left, and each on fourteen threads with nothing beside it.
# The schedule rips up every net at iteration 17 anyway, so pass 3's start costs only its pin
# access, and pass 2 leaves a database that a working session can hold (bank trial: iterations 1
# to 4 took 53, 42, 23 and 4 minutes on three threads; top run 21's first iteration, 1 hour 52
# minutes on eight).
TOP_ROUTE_PASSES      = 1 2 3
TOP_ROUTE_ITERATIONS  = 1 16 30
TOP_ROUTE_PASS_CORES  = 14 14 14
TOP_ROUTE_LAST        = $(lastword $(TOP_ROUTE_PASSES))
TOP_ROUTE_LOGS        = $(TOP_BUILD)/orfs/logs/asap7/rcc_top/base
TOP_ROUTE_REPORTS     = $(TOP_BUILD)/orfs/reports/asap7/rcc_top/base
top_route_input       = $(if $(filter 1,$(1)),$(TOP_RESULTS)/5_1_grt.odb,$(TOP_RESULTS)/5_2_route_pass$(2).odb)
top_route_before      = $(if $(filter 1,$(1)),$(TOP_STAMPS)/grt.key,$(TOP_STAMPS)/route_pass$(2).key)
top_route_sum         = $(shell echo $$((0$(foreach count,$(1),+$(count)))))
top_route_script      = $(if $(filter 1,$(1)),route_pass.tcl,route_continue.tcl)
top_route_settings    = $(if $(filter 1,$(1)),$(2) $(3),$(2) $(4) $(3))

# $(1) pass, $(2) the pass before, $(3) its iterations, $(4) its first iteration, $(5) its threads
define top_route_pass
$(TOP_STAMPS)/route_pass$(1).key: FORCE_TOP $(call top_route_input,$(1),$(2))
	$$(call top_key,$(call top_route_before,$(1),$(2)) $(TOP_FLOW_DIR)/$(call top_route_script,$(1)) \
	  $(TOP_FLOW_DIR)/pre_detail_route.tcl,$(call top_route_settings,$(1),$(5),$(3),$(4)))

$(TOP_RESULTS)/5_2_route_pass$(1).odb: $(TOP_STAMPS)/route_pass$(1).key
	mkdir -p $(TOP_ROUTE_LOGS) $(TOP_ROUTE_REPORTS)
	if [ "$(1)" != 1 ] && [ "$$$$(cat $(TOP_RESULTS)/5_2_route_pass$(2).violations)" = 0 ]; then \
	  cp $(TOP_RESULTS)/5_2_route_pass$(2).odb $$@.new && echo 0 > $(TOP_RESULTS)/5_2_route_pass$(1).violations; \
	else \
	  ROUTE_PASS_INPUT=$(call top_route_input,$(1),$(2)) ROUTE_PASS_OUTPUT=$$@.new ROUTE_PASS_ITERATIONS=$(3) \
	  ROUTE_PASS_FIRST=$(4) ROUTE_PASS_REPORT=$(TOP_ROUTE_REPORTS)/5_2_route_pass$(1)_drc.rpt \
	  ROUTE_PASS_COUNT=$(TOP_RESULTS)/5_2_route_pass$(1).violations \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  openroad -no_splash -exit -threads $(5) $(TOP_FLOW_DIR)/$(call top_route_script,$(1)) \
	    > $(TOP_ROUTE_LOGS)/5_2_route_pass$(1).log 2>&1 \
	  || { tail -20 $(TOP_ROUTE_LOGS)/5_2_route_pass$(1).log; exit 1; }; \
	fi
	mv -f $$@.new $$@
	@echo "route pass $(1): $$$$(cat $(TOP_RESULTS)/5_2_route_pass$(1).violations) violations left"
endef
$(foreach pass,$(TOP_ROUTE_PASSES),$(eval $(call top_route_pass,$(pass),$(word $(pass),0 $(TOP_ROUTE_PASSES)),$(word $(pass),$(TOP_ROUTE_ITERATIONS)),$(call top_route_sum,$(wordlist 1,$(word $(pass),0 $(TOP_ROUTE_PASSES)),$(TOP_ROUTE_ITERATIONS))),$(word $(pass),$(TOP_ROUTE_PASS_CORES)))))

top-route-passes: $(TOP_RESULTS)/5_2_route_pass$(TOP_ROUTE_LAST).odb

$(TOP_STAMPS)/route.key: FORCE_TOP $(TOP_RESULTS)/5_2_route_pass$(TOP_ROUTE_LAST).odb
	$(call top_key,$(TOP_STAMPS)/route_pass$(TOP_ROUTE_LAST).key $(TOP_FLOW_DIR)/route.mk,$(TOP_DONT_USE))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.key
	cp $(TOP_RESULTS)/5_2_route_pass$(TOP_ROUTE_LAST).odb $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS_FINAL) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_3_fillcell do-5_route do-5_route.sdc

top-grt: $(TOP_RESULTS)/5_1_grt.odb

top-route: $(TOP_RESULTS)/5_route.odb

# POST-ROUTE ECO
# Repair on extracted parasitics and a detailed route of the changed nets (eco.mk), with the
# bank's ECO script. The ECO reads the router's own 5_3_fillcell, so it can run again, and its
# result takes the place of 5_route.
TOP_ECO_SCRIPT = $(TOP_SOURCES_DIR)/flow/bank/eco.tcl
TOP_ECO_INPUTS = $(TOP_FLOW_DIR)/eco.mk $(TOP_FLOW_DIR)/eco_routing.tcl $(TOP_FLOW_DIR)/eco_edits.tcl \
                 $(TOP_FLOW_DIR)/pre_global_route.tcl $(TOP_FLOW_DIR)/off_banks.tcl $(TOP_ECO_SCRIPT)

$(TOP_STAMPS)/eco.key: FORCE_TOP $(TOP_RESULTS)/5_route.odb
	$(call top_key,$(TOP_STAMPS)/route.key $(TOP_ECO_INPUTS),$(TOP_DONT_USE) $(TOP_ROUTE_CORES))

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco.key
	rm -f $@ $(TOP_RESULTS)/5_4_eco.sdc
	$(TOP_ORFS_FINAL) DESIGN_CONFIG=$(TOP_FLOW_DIR)/eco.mk NUM_CORES=$(TOP_ROUTE_CORES) \
	  DONT_USE_CELLS='$(TOP_DONT_USE)' run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco
	test -f $@ && test -f $(TOP_RESULTS)/5_4_eco.sdc
	cp $@ $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_route.sdc

top-eco: $(TOP_RESULTS)/5_4_eco.odb

# FINISH
# The GDS takes a copy of the bank's GDS for each instance.
$(TOP_STAMPS)/final.key: FORCE_TOP $(TOP_RESULTS)/5_4_eco.odb | $(TOP_BANK_FINAL)
	$(call top_key,$(TOP_STAMPS)/eco.key $(TOP_FLOW_DIR)/pre_final_report.tcl $(BANK_GDS),$(TOP_DONT_USE))

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final.key
	$(TOP_ORFS_FINAL) DONT_USE_CELLS='$(TOP_DONT_USE)' do-finish do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds

top-final: $(TOP_RESULTS)/6_final.odb

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_STAMPS) $(TOP_FLOORPLAN)

# CHECKS ON THE PLACED TOP
.PHONY: top-picture top-drop

top-picture: $(TOP_RESULTS)/3_place.odb
	openroad -python -no_splash -exit \
	  $(TOP_FLOW_DIR)/picture.py $< $(TOP_BUILD)/rcc_top_placed.png

top-drop: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_BUILD)/drop
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ODB=$< SDC=$(TOP_RESULTS)/3_place.sdc \
	  BANK_LIB=$(BANK_VIEWS)/rcc_bank_slow.lib OUT=$(TOP_BUILD)/drop \
	  openroad -no_splash -exit -threads $(TOP_CORES) $(TOP_FLOW_DIR)/drop.tcl | tee $(TOP_BUILD)/drop/drop.log
