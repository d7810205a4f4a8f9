# ============================================================================
# flow.mk : synthesis through GDS and sign-off of tnr
# ============================================================================

include flow/settings.mk

export FLOW_HOME    ?= /opt/orfs/flow
export FLOW_DIR      = flow
export FLOW_BUILD    = build/flow
export FLOW_LIB_DIR  = $(FLOW_BUILD)/lib
export FLOW_SDC      = constraints/tnr_func.sdc
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export FLOW_RTL     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export TMPDIR        = /tmp

FLOW_LOGS    = $(FLOW_BUILD)/logs
FLOW_STAMPS  = $(FLOW_BUILD)/stamps
# Address-space randomization is turned off for every OpenROAD run. Some of
# its steps (optimize_mirroring among them) keep objects in hash maps keyed
# by address, so with randomized addresses their tie-breaks, and with them the
# layout, could differ between two runs of the same inputs.
NO_ASLR      = setarch $(shell uname -m) -R
OPENROAD     = $(NO_ASLR) timeout 7200 openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS        = timeout 7200 yosys

.PHONY: synth floorplan place cts route eco final handoff views signoff check-gds-bad ci-flow check-floorplan check-floorplan-bad flow-libs FORCE

# ----------------------------------------------------------------------------
# Run-time copies of the kit's Liberty
# ----------------------------------------------------------------------------
# Yosys and ABC read plain files, so the compressed views are unpacked into
# the build folder.
LIB_SOURCE   = $(PLATFORM_DIR)/lib/NLDM
LIB_PACKED   = $(foreach vt,LVT SLVT RVT,$(foreach corner,SS FF,\
                 asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 \
                 asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
                 asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 \
                 asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120))
LIB_PLAIN    = $(foreach vt,LVT SLVT RVT,$(foreach corner,SS FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123)) \
               fakeram_256x64 fakeram7_256x32
FLOW_LIBS    = $(addprefix $(FLOW_LIB_DIR)/,$(addsuffix .lib,$(LIB_PACKED) $(LIB_PLAIN)))

flow-libs: $(FLOW_LIBS)

$(addprefix $(FLOW_LIB_DIR)/,$(addsuffix .lib,$(LIB_PACKED))): $(FLOW_LIB_DIR)/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(addprefix $(FLOW_LIB_DIR)/,$(addsuffix .lib,$(LIB_PLAIN))): $(FLOW_LIB_DIR)/%.lib: $(LIB_SOURCE)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its stage's input files and
# settings changes, so a stage reruns on new content and never on a new date
# alone.
STAGE_INPUTS_synth       = $(FLOW_RTL) flow/synth.tcl
STAGE_INPUTS_floorplan   = $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/load.tcl
STAGE_INPUTS_pdn         = $(FLOW_BUILD)/floorplan.odb flow/pdn.tcl flow/load.tcl
STAGE_INPUTS_global      = $(FLOW_BUILD)/pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/load.tcl $(FLOW_SDC)
STAGE_INPUTS_detail      = $(FLOW_BUILD)/global_place.odb flow/detail_place.tcl flow/pictures.py flow/load.tcl $(FLOW_SDC)
STAGE_INPUTS_cts         = $(FLOW_BUILD)/place.odb flow/cts.tcl flow/backend.tcl flow/load.tcl $(FLOW_SDC)
STAGE_INPUTS_route       = $(FLOW_BUILD)/cts.odb flow/route.tcl flow/backend.tcl flow/load.tcl $(FLOW_SDC)
STAGE_INPUTS_eco         = $(FLOW_BUILD)/route.odb flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/backend.tcl flow/load.tcl $(FLOW_SDC)
STAGE_INPUTS_final       = $(FLOW_BUILD)/eco.odb flow/finish.tcl flow/backend.tcl flow/load.tcl flow/pictures.py \
                           flow/gds_check.py $(FLOW_SDC)

STAGE_SETTINGS_synth     = DESIGN CLOCK_PERIOD_PS CLOCK_GATE_MIN_WIDTH ABC_DRIVER_CELL ABC_LOAD_FF \
                           TIE_HIGH_CELL TIE_LOW_CELL SYNTH_DONT_USE
STAGE_SETTINGS_floorplan = DESIGN THREADS CORE_UTILIZATION DIE_ASPECT CORE_MARGIN MACRO_CHANNEL MACRO_HALO \
                           TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
STAGE_SETTINGS_pdn       = THREADS MACRO_HALO
STAGE_SETTINGS_global    = THREADS PLACE_DONT_USE PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                           PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL MACRO_HALO SCAN_CHAINS LOCKUP_CELL
STAGE_SETTINGS_detail    = THREADS PLACE_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLVT_LIMIT_PCT \
                           SETUP_MARGIN_PS HOLD_MARGIN_PS REPAIR_TNS_PCT REPAIR_MAX_ITERATIONS
STAGE_SETTINGS_cts       = THREADS PLACE_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLVT_LIMIT_PCT \
                           SETUP_MARGIN_PS REPAIR_TNS_PCT REPAIR_MAX_ITERATIONS CTS_BUFFER CTS_DELAY_BUFFER \
                           CTS_CLOCK_LAYER CTS_BALANCE_PS CTS_PAD_LIMIT CTS_GATE_OFFSET_PS CTS_GATE_LARGE \
                           CTS_LARGE_OFFSET_PS CTS_GATE_FAST CTS_HOLD_MARGIN_PS LOCKUP_CELL
STAGE_SETTINGS_route     = THREADS PLACE_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_CLOCK_LAYER \
                           ROUTE_LAYER_ADJUSTMENT ROUTE_THREADS ROUTE_ITERATIONS \
                           SETUP_MARGIN_PS REPAIR_TNS_PCT REPAIR_MAX_ITERATIONS HOLD_ROUNDS \
                           PORT_HOLD_MARGIN_PS ROUTE_HOLD_MARGIN_PS SRAM_ROUTE_HOLD_PS SRAM_SETUP_FLOOR_PS \
                           SRAM_HOLD_BUFFER
STAGE_SETTINGS_eco       = THREADS ROUTE_THREADS PLACE_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_CLOCK_LAYER \
                           ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS FILL_CELLS SETUP_MARGIN_PS \
                           REPAIR_MAX_ITERATIONS HOLD_ROUNDS ECO_HOLD_MARGIN_PS ECO_SRAM_HOLD_PS ECO_SWAP_LIMIT_S ECO_ROUTE \
                           ECO_ROUTE_ITERATIONS ECO_ROUTE_ATTEMPTS ECO_REROUTE_ALL PORT_BUFFER SRAM_SETUP_FLOOR_PS SRAM_HOLD_BUFFER
STAGE_SETTINGS_final     = THREADS PLACE_DONT_USE CTS_CLOCK_LAYER

$(FLOW_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS_$*); $(foreach name,$(STAGE_SETTINGS_$*),echo '$(name)=$($(name))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# run_stage: log name, command
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_LOGS)/$(1).log 2>&1; then \
	  echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -30 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; \
	fi
endef

$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth.hash | $(FLOW_LIBS)
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_STAMPS)/floorplan.hash | $(FLOW_LIBS)
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_BUILD)/pdn.odb: $(FLOW_STAMPS)/pdn.hash | $(FLOW_LIBS)
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_BUILD)/global_place.odb: $(FLOW_STAMPS)/global.hash | $(FLOW_LIBS)
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_STAMPS)/detail.hash | $(FLOW_LIBS)
	$(call run_stage,detail_place,$(OPENROAD) flow/detail_place.tcl)

$(FLOW_BUILD)/cts.odb: $(FLOW_STAMPS)/cts.hash | $(FLOW_LIBS)
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_BUILD)/route.odb: $(FLOW_STAMPS)/route.hash | $(FLOW_LIBS)
	$(call run_stage,route,$(NO_ASLR) timeout $(ROUTE_TIMEOUT_S) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl)

$(FLOW_BUILD)/eco.odb: $(FLOW_STAMPS)/eco.hash | $(FLOW_LIBS)
	$(call run_stage,eco,$(NO_ASLR) timeout $(ROUTE_TIMEOUT_S) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco.tcl)

$(FLOW_BUILD)/final.odb: $(FLOW_STAMPS)/final.hash | $(FLOW_LIBS)
	$(call run_stage,final,$(OPENROAD) flow/finish.tcl)

# The stamp of a later stage hashes the checkpoint before it, so each
# checkpoint is built first.
$(FLOW_STAMPS)/floorplan.hash: $(FLOW_BUILD)/synth.v
$(FLOW_STAMPS)/pdn.hash:       $(FLOW_BUILD)/floorplan.odb
$(FLOW_STAMPS)/global.hash:    $(FLOW_BUILD)/pdn.odb
$(FLOW_STAMPS)/detail.hash:    $(FLOW_BUILD)/global_place.odb
$(FLOW_STAMPS)/cts.hash:       $(FLOW_BUILD)/place.odb
$(FLOW_STAMPS)/route.hash:     $(FLOW_BUILD)/cts.odb
$(FLOW_STAMPS)/eco.hash:       $(FLOW_BUILD)/route.odb
$(FLOW_STAMPS)/final.hash:     $(FLOW_BUILD)/eco.odb

synth:     $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/pdn.odb
place:     $(FLOW_BUILD)/place.odb check-floorplan
cts:       $(FLOW_BUILD)/cts.odb
route:     $(FLOW_BUILD)/route.odb
eco:       $(FLOW_BUILD)/eco.odb
final:     $(FLOW_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(FLOW_BUILD)/global_place.odb
	$(call run_stage,check_floorplan,env CHECK_DB=$(FLOW_BUILD)/global_place.odb CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb CHECK_SETTINGS=flow/settings.mk CHECK_CHAINS=$(FLOW_BUILD)/reports/chains.txt $(CHECK_FLOORPLAN))
	@grep -E '^check_floorplan:' $(FLOW_LOGS)/check_floorplan.log

# Each bad case must make the check give a verdict of failure. An exit
# without a verdict (a crash, a missing file) fails this target too.
BAD_CASE     = tests/cases/floorplan_bad
BAD_VERDICT  = grep -Eq '^check_floorplan: [0-9]+ failed$$'

check-floorplan-bad: $(FLOW_BUILD)/global_place.odb
	@mkdir -p $(FLOW_BUILD)/bad $(FLOW_LOGS)
	@if env CHECK_DB=$(FLOW_BUILD)/global_place.odb CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb \
	     CHECK_SETTINGS=$(BAD_CASE)/settings.mk CHECK_CHAINS=$(FLOW_BUILD)/reports/chains.txt \
	     $(CHECK_FLOORPLAN) > $(FLOW_LOGS)/check_floorplan_bad_settings.log 2>&1; then \
	  echo "check-floorplan-bad: bad settings passed the check"; exit 1; fi
	@$(BAD_VERDICT) $(FLOW_LOGS)/check_floorplan_bad_settings.log || \
	  { echo "check-floorplan-bad: no verdict on the bad settings"; exit 1; }
	@echo "check-floorplan-bad: bad settings rejected"
	$(call run_stage,floorplan_bad_tamper,env TAMPER_IN=$(FLOW_BUILD)/global_place.odb TAMPER_OUT=$(FLOW_BUILD)/bad/tampered.odb $(OPENROAD) $(BAD_CASE)/tamper.tcl)
	@if env CHECK_DB=$(FLOW_BUILD)/bad/tampered.odb CHECK_SETTINGS=flow/settings.mk CHECK_CHAINS=$(FLOW_BUILD)/reports/chains.txt \
	     $(CHECK_FLOORPLAN) > $(FLOW_LOGS)/check_floorplan_bad_database.log 2>&1; then \
	  echo "check-floorplan-bad: tampered database passed the check"; exit 1; fi
	@$(BAD_VERDICT) $(FLOW_LOGS)/check_floorplan_bad_database.log || \
	  { echo "check-floorplan-bad: no verdict on the tampered database"; exit 1; }
	@echo "check-floorplan-bad: tampered database rejected"

ci-flow: check-floorplan check-floorplan-bad

# The GDS check must reject a stream that lost its LEF vias. The platform's
# own technology file names the LEFs from the flow's root, so from the DEF's
# folder none of them is found.
GDS_CELLS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

check-gds-bad: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/bad $(FLOW_LOGS)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(realpath $(FLOW_BUILD))/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd out_file=$(FLOW_BUILD)/bad/lost_vias.gds -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/check_gds_bad_stream.log 2>&1
	@if python3 flow/gds_check.py $(FLOW_BUILD)/bad/lost_vias.gds $(FLOW_BUILD)/final.def $(DESIGN) > $(FLOW_LOGS)/check_gds_bad.log 2>&1; then \
	  echo "check-gds-bad: a stream without its LEF vias passed the check"; exit 1; fi
	@grep -q '^gds_check: failed' $(FLOW_LOGS)/check_gds_bad.log || { echo "check-gds-bad: no verdict from the check"; exit 1; }
	@echo "check-gds-bad: stream without its LEF vias rejected"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Stand-alone SDC of both modes, then GDS, abstract LEF, netlist, SPEF and a
# Liberty timing view for each corner, each written in a session of its own.
# write_timing_model gives each view its cell and pins, and
# flow/liberty_view.tcl fills its tables from the block's own timing. The
# reference registers come from the settings, and the arrivals measured at
# them are kept beside the SDC. The small views that integration takes are
# kept under version control in views/, and sign-off holds them equal to
# these ([[rebuilt]]).
HANDOFF_DIR        = build/handoff
VIEWS_DIR          = views
VIEWS_SMALL        = tnr.lef tnr_slow.lib tnr_fast.lib tnr_func.sdc tnr_shift.sdc
VIEWS_LARGE        = tnr.gds tnr.v tnr_slow.spef tnr_fast.spef
HANDOFF_REFERENCES = tnr_references_func.txt tnr_references_shift.txt
HANDOFF_SETTINGS   = HANDOFF_REFERENCE_CLK HANDOFF_REFERENCE_AXIL_CLK HANDOFF_REFERENCE_LIMIT_PS

handoff: $(FLOW_BUILD)/final.odb flow/settings.mk flow/handoff_sdc.tcl flow/handoff.tcl flow/liberty_view.tcl
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	@$(foreach name,$(HANDOFF_SETTINGS),test -n '$($(name))' || { echo "handoff: $(name) is not set"; exit 1; };)
	$(call run_stage,handoff_sdc_func,env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=func $(OPENROAD) flow/handoff_sdc.tcl)
	$(call run_stage,handoff_sdc_shift,env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=shift $(OPENROAD) flow/handoff_sdc.tcl)
	$(call run_stage,handoff_slow,env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=slow $(OPENROAD) flow/handoff.tcl)
	$(call run_stage,handoff_fast,env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=fast $(OPENROAD) flow/handoff.tcl)
	$(call run_stage,liberty_view_slow,env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=slow $(OPENROAD) flow/liberty_view.tcl)
	$(call run_stage,liberty_view_fast,env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=fast $(OPENROAD) flow/liberty_view.tcl)
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/tnr.gds
	cp $(FLOW_BUILD)/final.v $(HANDOFF_DIR)/tnr.v
	cp $(FLOW_BUILD)/final_slow.spef $(HANDOFF_DIR)/tnr_slow.spef
	cp $(FLOW_BUILD)/final_fast.spef $(HANDOFF_DIR)/tnr_fast.spef
	cd $(HANDOFF_DIR) && { for view in $(VIEWS_SMALL) $(VIEWS_LARGE) $(HANDOFF_REFERENCES); do \
	  printf '%s  %12d  %s\n' "$$(sha256sum $$view | cut -c1-64)" "$$(stat -c %s $$view)" "$$view"; done; } > manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# Renews the committed small views from the last hand-off.
views:
	@test -f $(HANDOFF_DIR)/manifest.txt || { echo "views: run make handoff first"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEWS_SMALL)) $(VIEWS_DIR)/

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The feed points follow the final grid, so the fragment is written again
# from each final DEF. signoff's verdict is kept while the project's own
# checks run, and is the target's status.
SIGNOFF_OUT   = build/signoff/tnr
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_ARGS ?=
SIGNOFF_POWER = signoff/tnr.power.toml

$(SIGNOFF_POWER): $(FLOW_BUILD)/final.odb flow/power_sources.py
	python3 flow/power_sources.py $(FLOW_BUILD)/final.def $@

signoff: $(FLOW_BUILD)/final.odb $(SIGNOFF_POWER) handoff
	@mkdir -p $(FLOW_LOGS)
	@status=0; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(FLOW_LOGS)/signoff.log 2>&1 || status=$$?; \
	tail -3 $(FLOW_LOGS)/signoff.log; \
	$(MAKE) -q own-checks > /dev/null 2>&1; \
	if [ $$? -ne 2 ]; then \
	  $(MAKE) own-checks || status=1; \
	else \
	  echo "signoff: no own-checks target, so the project's own checks were skipped"; \
	fi; \
	exit $$status
