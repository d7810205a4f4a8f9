# ============================================================================
# own_checks.mk : the project's own checks beside sign-off
# ============================================================================

SHELL := /bin/bash

OWN_BUILD     = build/own
OWN_LOGS      = $(OWN_BUILD)/logs
OWN_BAD       = $(OWN_BUILD)/bad
OWN_CASES     = tests/cases/own_checks
OWN_CHAINS    = build/flow/reports/chains.txt
OWN_SYNTH     = build/flow/synth.v
OWN_NETLIST   = $(or $(NETLIST),$(firstword $(wildcard build/flow/final.v) build/flow/place.v))
OWN_TIMEOUT   = timeout 1200
OWN_HANDOFF   = build/handoff
OWN_CHECKS    = scan_shift xprop clock_tree hold_margin slvt_share port_latency \
                readback_netlist readback_lef readback_gds readback_liberty

.PHONY: own-checks own-checks-bad

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
OWN_RUN_scan_shift        = NETLIST=$(OWN_NETLIST) CHAINS=$(OWN_CHAINS) python3 scripts/check_scan_shift.py
OWN_RUN_xprop             = NETLIST=$(OWN_SYNTH) python3 scripts/check_xprop.py
OWN_RUN_clock_tree        = python3 scripts/check_clock_tree.py
OWN_RUN_hold_margin       = python3 scripts/check_hold_margin.py
OWN_RUN_slvt_share        = NETLIST=$(OWN_NETLIST) python3 scripts/check_slvt_share.py
OWN_RUN_port_latency      = python3 scripts/check_port_latency.py
OWN_RUN_readback_netlist  = python3 scripts/check_readback.py netlist
OWN_RUN_readback_lef      = python3 scripts/check_readback.py lef
OWN_RUN_readback_gds      = python3 scripts/check_readback.py gds
OWN_RUN_readback_liberty  = python3 scripts/check_readback.py liberty

OWN_BAD_scan_shift        = python3 $(OWN_CASES)/break_chain.py $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_BAD)/scan_broken.v && \
                            NETLIST=$(OWN_BAD)/scan_broken.v CHAINS=$(OWN_CHAINS) WORK=$(OWN_BAD)/scan_shift \
                            python3 scripts/check_scan_shift.py
OWN_BAD_xprop             = python3 $(OWN_CASES)/drop_reset.py $(OWN_SYNTH) $(OWN_BAD)/xprop_noreset.v && \
                            NETLIST=$(OWN_BAD)/xprop_noreset.v WORK=$(OWN_BAD)/xprop python3 scripts/check_xprop.py
OWN_BAD_clock_tree        = WORK=$(OWN_BAD)/clock_tree python3 scripts/check_clock_tree.py \
                            --limits $(OWN_CASES)/clock_tree_limits.txt
OWN_BAD_hold_margin       = WORK=$(OWN_BAD)/hold_margin python3 scripts/check_hold_margin.py \
                            --limits $(OWN_CASES)/hold_margin_limits.txt
OWN_BAD_slvt_share        = NETLIST=$(OWN_CASES)/slvt_bad.v python3 scripts/check_slvt_share.py
OWN_BAD_port_latency      = python3 scripts/check_port_latency.py --log $(OWN_CASES)/workload_blend_26.log \
                            $(OWN_CASES)/gaps_blend.log
OWN_BAD_readback_netlist  = python3 $(OWN_CASES)/bad_views.py netlist $(OWN_HANDOFF)/tnr.v $(OWN_BAD)/tnr_missing_cell.v && \
                            READBACK_VIEW=$(OWN_BAD)/tnr_missing_cell.v WORK=$(OWN_BAD)/readback_netlist \
                            python3 scripts/check_readback.py netlist
OWN_BAD_readback_lef      = python3 $(OWN_CASES)/bad_views.py lef $(OWN_HANDOFF)/tnr.lef $(OWN_BAD)/tnr_vdd_m8.lef && \
                            READBACK_VIEW=$(OWN_BAD)/tnr_vdd_m8.lef WORK=$(OWN_BAD)/readback_lef \
                            python3 scripts/check_readback.py lef
OWN_BAD_readback_gds      = python3 $(OWN_CASES)/bad_views.py gds $(OWN_HANDOFF)/tnr.gds $(OWN_BAD)/tnr_stray_shape.gds && \
                            READBACK_VIEW=$(OWN_BAD)/tnr_stray_shape.gds WORK=$(OWN_BAD)/readback_gds \
                            python3 scripts/check_readback.py gds
OWN_BAD_readback_liberty  = python3 $(OWN_CASES)/bad_views.py liberty $(OWN_HANDOFF)/tnr_slow.lib $(OWN_BAD)/tnr_slow_setup_10ps.lib && \
                            READBACK_VIEW_SLOW=$(OWN_BAD)/tnr_slow_setup_10ps.lib WORK=$(OWN_BAD)/readback_liberty \
                            python3 scripts/check_readback.py liberty

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
# own_check: name, command, log. A run that ends without a verdict line (a
# crash, a time-out, a missing tool) is written down as a failure.
define own_check
start=$$(date +%s); \
$(OWN_TIMEOUT) bash -c '$(2)' > $(3) 2>&1; status=$$?; \
line=$$(grep -E '^own-check $(1): (PASS|FAIL)' $(3) | tail -n 1); \
if [ -z "$$line" ]; then line="own-check $(1): FAIL no verdict, exit $$status (see $(3))"; \
elif [ $$status -ne 0 ] && [[ "$$line" == *": PASS"* ]]; then line="own-check $(1): FAIL exit $$status after a pass"; fi; \
echo "$$line  [$$(( $$(date +%s) - start )) s]"
endef

own-checks:
	@mkdir -p $(OWN_LOGS)
	@{ $(foreach name,$(OWN_CHECKS),$(call own_check,$(name),$(OWN_RUN_$(name)),$(OWN_LOGS)/$(name).log);) } \
	  | tee $(OWN_LOGS)/verdicts.txt
	@passed=$$(grep -c ': PASS' $(OWN_LOGS)/verdicts.txt); failed=$$(grep -c ': FAIL' $(OWN_LOGS)/verdicts.txt); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -eq $(words $(OWN_CHECKS)) ]

# Each check must give a verdict of failure on its bad input. A check that
# cannot run there proves nothing, so that counts against this target too.
own-checks-bad:
	@mkdir -p $(OWN_LOGS) $(OWN_BAD)
	@{ $(foreach name,$(OWN_CHECKS),$(call own_check,$(name),$(OWN_BAD_$(name)),$(OWN_LOGS)/$(name)_bad.log);) } \
	  | tee $(OWN_LOGS)/verdicts_bad.txt
	@rejected=$$(grep ': FAIL' $(OWN_LOGS)/verdicts_bad.txt | grep -cv -e 'FAIL cannot run' -e 'FAIL no verdict'); \
	echo "$$rejected of $(words $(OWN_CHECKS)) bad inputs rejected"; [ $$rejected -eq $(words $(OWN_CHECKS)) ]
