# Checks across both levels

# Sign-off output folders
# Each holds layout/final.v and parasitics/CORNER.spef of its level.
FLAT_TOP ?= $(BUILD)/signoff/ssp_top_125
FLAT_CHANNEL ?= $(BUILD)/signoff/ssp_channel_125
FLAT_THREADS ?= 2
flat = $(BUILD)/flat
flat_modes = func shift mbist
flat_corners = slow fast

# Run one flat session: mode, corner, output stem, check script
flat_sta = FLAT_TOP=$(FLAT_TOP) FLAT_CHANNEL=$(FLAT_CHANNEL) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/check/$(4)

# Flat timing
# Every mode and corner runs in a session of its own. A session that fails
# still lets the others run, and the summary judges them all.
flat_timing_results = $(foreach mode,$(flat_modes),$(foreach corner,$(flat_corners),$(flat)/timing/$(mode)-$(corner).result))

$(flat)/timing/%.result: FORCE
	@mkdir -p $(@D)
	-$(call flat_sta,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(basename $@),flat_timing.tcl) \
	  2>&1 | tee $(basename $@).log

.PHONY: flat-timing
flat-timing: $(flat_timing_results)
	@tclsh flow/check/flat_summary.tcl "flat timing" $^

# Clock skew and insertion
clock_tree_results = $(foreach corner,$(flat_corners),$(flat)/clock/$(corner).result)

$(flat)/clock/%.result: FORCE
	@mkdir -p $(@D)
	-$(call flat_sta,func,$*,$(basename $@),clock_tree.tcl) 2>&1 | tee $(basename $@).log

.PHONY: clock-tree
clock-tree: $(clock_tree_results)
	@tclsh flow/check/flat_summary.tcl "clock tree" $^

# Utilization
utilization_run = CHANNEL_RESULTS=$(call results,ssp_channel) TOP_RESULTS=$(call results,ssp_top) \
  openroad -exit -no_init -no_splash -threads 1 flow/check/utilization.tcl

.PHONY: utilization
utilization:
	@mkdir -p $(flat)
	$(utilization_run) 2>&1 | tee $(flat)/utilization.log

# Bad inputs, each of which must fail its check
# Flat cases run at the slow corner, in the functional mode unless named
# after the shift mode.
level_cases = $(basename $(notdir $(wildcard tests/cases/flat_*.tcl tests/cases/utilization_*.tcl tests/cases/ir_map_*.csv)))

$(flat)/cases/flat_timing_%.log: tests/cases/flat_timing_%.tcl FORCE
	@mkdir -p $(@D)
	@echo "bad input $<"
	@CHECK_CASE=$(CURDIR)/$< $(call flat_sta,func,slow,$(basename $@),flat_timing.tcl) > $@ 2>&1; echo "exit $$?" >> $@

$(flat)/cases/flat_shift_%.log: tests/cases/flat_shift_%.tcl FORCE
	@mkdir -p $(@D)
	@echo "bad input $<"
	@CHECK_CASE=$(CURDIR)/$< $(call flat_sta,shift,slow,$(basename $@),flat_timing.tcl) > $@ 2>&1; echo "exit $$?" >> $@

$(flat)/cases/flat_clock_%.log: tests/cases/flat_clock_%.tcl FORCE
	@mkdir -p $(@D)
	@echo "bad input $<"
	@CHECK_CASE=$(CURDIR)/$< $(call flat_sta,func,slow,$(basename $@),clock_tree.tcl) > $@ 2>&1; echo "exit $$?" >> $@

$(flat)/cases/utilization_%.log: tests/cases/utilization_%.tcl FORCE
	@mkdir -p $(@D)
	@echo "bad input $<"
	@CHECK_CASE=$(CURDIR)/$< $(utilization_run) > $@ 2>&1; echo "exit $$?" >> $@

$(flat)/cases/ir_map_%.log: tests/cases/ir_map_%.csv FORCE
	@mkdir -p $(@D)
	@echo "bad input $<"
	@python3 flow/check/ir_map.py --rail VDD=$<:1.2 --die 100 100 --scale-mv 8.4 --out $(basename $@).png > $@ 2>&1; \
	  echo "exit $$?" >> $@

# A bad input is caught when it fails with a verdict that the same check on
# the good input does not give, so a check that already fails on the design
# must still fail differently. The good runs come first.
.PHONY: levels-cases
levels-cases: flat-timing-base clock-tree-base utilization-base
	@$(MAKE) --no-print-directory levels-cases-run

.PHONY: flat-timing-base clock-tree-base utilization-base levels-cases-run
flat-timing-base: $(flat)/timing/func-slow.result $(flat)/timing/shift-slow.result
clock-tree-base: $(flat)/clock/slow.result
utilization-base:
	-@$(MAKE) --no-print-directory utilization > /dev/null

levels-cases-run: $(foreach case,$(level_cases),$(flat)/cases/$(case).log)
	@failed=0; \
	for log in $^; do \
	  name=$$(basename $$log .log); first=$$(grep -m1 '^FAIL' $$log); \
	  case $$name in \
	    flat_timing_*) base=$(flat)/timing/func-slow.log ;; \
	    flat_shift_*) base=$(flat)/timing/shift-slow.log ;; \
	    flat_clock_*) base=$(flat)/clock/slow.log ;; \
	    utilization_*) base=$(flat)/utilization.log ;; \
	    *) base=/dev/null ;; \
	  esac; \
	  if [ ! -r $$base ]; then \
	    echo "NOT CAUGHT $$name: the good run left no log ($$base)"; failed=1; \
	  elif grep -q '^exit [1-9]' $$log && [ -n "$$first" ] && ! grep -qxF "$$first" $$base; then \
	    echo "caught $$name: $$first"; \
	  else \
	    echo "NOT CAUGHT $$name, see $$log"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL levels cases: a bad input passed"; exit 1; fi; \
	echo "PASS levels cases: $(words $^) bad inputs failed"

# IR maps under the power-virus run
# Each level's sign-off run leaves the voltage of every supply pin. The maps
# share a full scale of the level's share of the drop budget at the
# workload's own power: 8.4 mV inside a channel and 10.8 mV at the top.
ir_map = python3 flow/check/ir_map.py --rail VDD=$(1)/ir/VDD.voltage.csv:1.2 --rail VSS=$(1)/ir/VSS.voltage.csv:0
# Channel boxes as the top's floorplan places them
TOP_CHANNEL_BOX_0 = 9.6,347.76,1569.12,1648.08
TOP_CHANNEL_BOX_1 = 1589.28,347.76,3148.8,1648.08
TOP_CHANNEL_BOX_2 = 3508.8,347.76,5068.32,1648.08
TOP_CHANNEL_BOX_3 = 5088.48,347.76,6648.0,1648.08
top_channel_regions = $(foreach index,0 1 2 3,--region u_channel$(index)=$(TOP_CHANNEL_BOX_$(index)))

.PHONY: ir-maps
ir-maps: runs/ssp_channel_ir.png runs/ssp_top_ir.png

# Name the sign-off runs on the maps, for example IR_RUN_CHANNEL=r08
IR_RUN_CHANNEL ?= the last sign-off run
IR_RUN_TOP ?= the last sign-off run

runs/ssp_channel_ir.png: FORCE
	$(call ir_map,$(FLAT_CHANNEL)) --die 1559.52 1300.32 --scale-mv 8.4 --share-mv 8.4 --width 480 \
	  --title "ssp_channel, $(IR_RUN_CHANNEL), power-virus workload" --out $@

runs/ssp_top_ir.png: FORCE
	$(call ir_map,$(FLAT_TOP)) --die 6657.6 1655.64 --scale-mv 10.8 --share-mv 10.8 --width 1280 $(top_channel_regions) \
	  --title "ssp_top, $(IR_RUN_TOP), power-virus workload" --out $@
