# Hand-off views and the block's IR drop

# Final databases and the sign-off runs that judged them at 125 MHz
HANDOFF_CHANNEL ?= $(call final,ssp_channel)
HANDOFF_TOP ?= $(call final,ssp_top)

# The channel's abstract and timing views of its final database, which the
# top's ECO and sign-off read
HANDOFF_CHANNEL_VIEWS ?= $(BUILD)/ssp_channel/results/ihp-sg13g2/ssp_channel/views
HANDOFF_SIGNOFF_CHANNEL ?= $(BUILD)/signoff/ssp_channel_125
HANDOFF_SIGNOFF_TOP ?= $(BUILD)/signoff/ssp_top_125
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_JOBS ?= 2

# Sign-off runs named on the pictures, for example r06 and r07
HANDOFF_CHANNEL_RUN ?=
HANDOFF_TOP_RUN ?=
handoff_runs_named = $(and $(HANDOFF_CHANNEL_RUN),$(HANDOFF_TOP_RUN))
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
  ifeq ($(handoff_runs_named),)
    $(error name the sign-off runs on the pictures: HANDOFF_CHANNEL_RUN=rNN HANDOFF_TOP_RUN=rNN)
  endif
endif

# The stage that builds the final databases first; set it empty to take
# databases that stand elsewhere as they are
HANDOFF_BUILD ?= ssp_top-eco

handoff_db_ssp_channel = $(HANDOFF_CHANNEL)/6_final.odb
handoff_db_ssp_top = $(HANDOFF_TOP)/6_final.odb
handoff_signoff_ssp_channel = $(HANDOFF_SIGNOFF_CHANNEL)
handoff_signoff_ssp_top = $(HANDOFF_SIGNOFF_TOP)
handoff_modes = func shift mbist
handoff_corners = slow typ fast
handoff_spef_slow = slow_1p08V_125C
handoff_spef_typ = typ_1p20V_25C
handoff_spef_fast = fast_1p32V_m40C

# Run one OpenROAD session of flow/lib/handoff.tcl: level, step, corners, mode, log name
handoff_session = HANDOFF_LEVEL=$(1) HANDOFF_STEP=$(2) HANDOFF_CORNERS="$(3)" HANDOFF_MODE=$(4) \
  HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_OUT=$(HANDOFF_OUT)/$(1) HANDOFF_CHANNEL_VIEWS=$(HANDOFF_CHANNEL_VIEWS) \
  HANDOFF_SPEF_DIR=$(handoff_signoff_$(1))/parasitics PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  openroad -no_init -no_splash -threads 1 -exit flow/lib/handoff.tcl > $(HANDOFF_OUT)/logs/$(5).log 2>&1 \
  || { tail -5 $(HANDOFF_OUT)/logs/$(5).log; exit 1; }

# Sign-off records
# Every view must come from the files that the sign-off runs recorded, the
# channel's abstract from the top's run because the top was built and judged
# with it.
handoff_recorded = \
  $(HANDOFF_CHANNEL)/6_final.odb:$(HANDOFF_SIGNOFF_CHANNEL) \
  $(HANDOFF_CHANNEL)/6_final.gds:$(HANDOFF_SIGNOFF_CHANNEL) \
  $(HANDOFF_CHANNEL)/6_final.gds:$(HANDOFF_SIGNOFF_TOP) \
  $(HANDOFF_CHANNEL_VIEWS)/ssp_channel.lef:$(HANDOFF_SIGNOFF_TOP) \
  $(foreach corner,$(handoff_corners),$(HANDOFF_CHANNEL_VIEWS)/ssp_channel_$(corner).lib:$(HANDOFF_SIGNOFF_TOP)) \
  $(HANDOFF_TOP)/6_final.odb:$(HANDOFF_SIGNOFF_TOP) \
  $(HANDOFF_TOP)/6_final.gds:$(HANDOFF_SIGNOFF_TOP) \
  $(foreach mode,$(handoff_modes),constraints/ssp_channel.$(mode).sdc:$(HANDOFF_SIGNOFF_CHANNEL)) \
  $(foreach mode,$(handoff_modes),constraints/ssp_top.$(mode).sdc:$(HANDOFF_SIGNOFF_TOP))

$(HANDOFF_OUT)/recorded.txt: $(foreach pair,$(handoff_recorded),$(firstword $(subst :, ,$(pair))))
	@mkdir -p $(HANDOFF_OUT)/logs $(HANDOFF_OUT)/ssp_channel $(HANDOFF_OUT)/ssp_top $(HANDOFF_OUT)/ir
	@rm -f $@ $@.part
	@for pair in $(handoff_recorded); do \
	  file=$${pair%%:*}; report=$${pair#*:}/report.json; \
	  [ -r $$report ] || { echo "FAIL no sign-off record $$report"; exit 1; }; \
	  sha=$$(sha256sum < $$file | cut -c1-64); \
	  grep -q "\"$$sha\"" $$report || { echo "FAIL $$file is not the file that $$report judged"; exit 1; }; \
	  echo "$$sha  $$file  recorded in $$report" >> $@.part; \
	done
	@mv $@.part $@
	@echo "every source of the hand-off is the one its sign-off run recorded"

# Views of one level
# Each mode's constraints are written resolved, so that they need neither
# the project's files nor the sign-off command's helpers. The sign-off runs'
# parasitics are handed on, since the timing was signed off with them.
define handoff_level
$(HANDOFF_OUT)/$(1)/$(1).v $(HANDOFF_OUT)/$(1)/$(1).pg.v $(2) &: $(handoff_db_$(1)) flow/lib/handoff.tcl $(HANDOFF_OUT)/recorded.txt
	@echo "== $(1) netlists"
	@$$(call handoff_session,$(1),netlist,,,$(1)_netlist)

$(HANDOFF_OUT)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc $(handoff_db_$(1)) flow/lib/handoff.tcl $(HANDOFF_OUT)/recorded.txt
	@echo "== $(1) $$* constraints"
	@$$(call handoff_session,$(1),sdc,$(handoff_corners),$$*,$(1)_$$*_sdc)

$(HANDOFF_OUT)/$(1)/$(1)_%.spef: $(HANDOFF_OUT)/$(1)/$(1).func.sdc
	cp $(handoff_signoff_$(1))/parasitics/$$(handoff_spef_$$*).spef $$@

$(HANDOFF_OUT)/$(1)/$(1).gds: $(HANDOFF_OUT)/recorded.txt
	cp $(handoff_db_$(1):.odb=.gds) $$@
endef

$(eval $(call handoff_level,ssp_channel,))
$(eval $(call handoff_level,ssp_top,$(HANDOFF_OUT)/ssp_top/ssp_top.lef))

# The channel's abstract as the top used it
$(HANDOFF_OUT)/ssp_channel/ssp_channel.lef: $(HANDOFF_OUT)/recorded.txt
	cp $(HANDOFF_CHANNEL_VIEWS)/$(notdir $@) $@

$(HANDOFF_OUT)/ssp_channel/ssp_channel_%.lib: $(HANDOFF_OUT)/recorded.txt
	cp $(HANDOFF_CHANNEL_VIEWS)/$(notdir $@) $@

# Top's timing model, one corner a session
$(HANDOFF_OUT)/ssp_top/ssp_top_%.lib: $(handoff_db_ssp_top) flow/lib/handoff.tcl constraints/ssp_top.func.sdc \
  $(HANDOFF_OUT)/recorded.txt
	@echo "== ssp_top $* timing model"
	@$(call handoff_session,ssp_top,liberty,$*,func,ssp_top_$*_liberty)

# IR maps of both levels and of the block
handoff_ir = $(addprefix $(HANDOFF_OUT)/ir/,ssp_channel_ir.png ssp_top_ir.png block_ir.png)

$(HANDOFF_OUT)/ir/ssp_channel_ir.png: $(HANDOFF_OUT)/recorded.txt flow/check/ir_map.py
	python3 -B flow/check/ir_map.py $(foreach net,VDD VSS,--rail $(net)=$(call ir_channel_csv,$(net)):$(ir_volts_$(net))) \
	  --die 1559.52 1300.32 --scale-mv 8.4 --share-mv 8.4 --width 640 \
	  --title "ssp_channel, sign-off run $(HANDOFF_CHANNEL_RUN), power-virus workload" --out $@ > $(HANDOFF_OUT)/logs/ssp_channel_ir.log

$(HANDOFF_OUT)/ir/ssp_top_ir.png: $(HANDOFF_OUT)/recorded.txt flow/check/ir_map.py
	python3 -B flow/check/ir_map.py $(foreach net,VDD VSS,--rail $(net)=$(call ir_top_csv,$(net)):$(ir_volts_$(net))) \
	  --die 6657.6 1655.64 --scale-mv 16 --share-mv 10.8 --width 1280 $(top_channel_regions) \
	  --title "ssp_top, sign-off run $(HANDOFF_TOP_RUN), power-virus workload" --out $@ > $(HANDOFF_OUT)/logs/ssp_top_ir.log

# The block's map is drawn even when the drop misses, and the miss stands in its log
$(HANDOFF_OUT)/ir/block_ir.png: $(HANDOFF_OUT)/recorded.txt flow/check/ir_combined.py flow/check/ir_map.py
	@rm -f $@
	-$(ir_combined) $(ir_rails) --title "$(ir_title)" --picture $@ > $(HANDOFF_OUT)/logs/block_ir.log 2>&1
	@grep '^PASS\|^FAIL' $(HANDOFF_OUT)/logs/block_ir.log
	@test -s $@

# Hot-spot record of both levels' ECOs
# Each level's ECO writes its hot spots with their drops before it, and its
# report after the ECO gives the drops after it, both at the ECO's factor of
# 1.25 times the power. Those files are prerequisites only where they exist,
# so that a missing one reaches the script, which fails and names it.
HANDOFF_CHANNEL_ECO_REPORTS ?= $(BUILD)/ssp_channel/reports/ihp-sg13g2/ssp_channel/eco
HANDOFF_TOP_ECO_REPORTS ?= $(BUILD)/ssp_top/reports/ihp-sg13g2/ssp_top/eco
hot_spot_factor = 1.25
hot_spots = python3 -B flow/lib/hot_spots.py --factor $(hot_spot_factor)
hot_spot_level = --level $(1) "$(2)" $(3)/eco_hot_spots.tsv $(4)/eco_hot_spots.rpt $(HANDOFF_OUT)/$(1)/$(1).lef
hot_spot_inputs = $(wildcard $(HANDOFF_CHANNEL)/eco_hot_spots.tsv $(HANDOFF_CHANNEL_ECO_REPORTS)/eco_hot_spots.rpt \
  $(HANDOFF_TOP)/eco_hot_spots.tsv $(HANDOFF_TOP_ECO_REPORTS)/eco_hot_spots.rpt)

$(HANDOFF_OUT)/ir/hot_spots.tsv $(HANDOFF_OUT)/ir/hot_spots.rst &: $(HANDOFF_OUT)/recorded.txt flow/lib/hot_spots.py \
  $(HANDOFF_OUT)/ssp_channel/ssp_channel.lef $(HANDOFF_OUT)/ssp_top/ssp_top.lef $(hot_spot_inputs)
	@echo "== hot-spot record"
	@rm -f $(HANDOFF_OUT)/ir/hot_spots.tsv $(HANDOFF_OUT)/ir/hot_spots.rst
	@$(hot_spots) $(call hot_spot_level,ssp_channel,$(HANDOFF_CHANNEL_RUN),$(HANDOFF_CHANNEL),$(HANDOFF_CHANNEL_ECO_REPORTS)) \
	  $(call hot_spot_level,ssp_top,$(HANDOFF_TOP_RUN),$(HANDOFF_TOP),$(HANDOFF_TOP_ECO_REPORTS)) \
	  --tsv $(HANDOFF_OUT)/ir/hot_spots.tsv --rst $(HANDOFF_OUT)/ir/hot_spots.rst | tee $(HANDOFF_OUT)/logs/hot_spots.log

handoff_views = \
  $(foreach level,ssp_channel ssp_top,$(addprefix $(HANDOFF_OUT)/$(level)/$(level),.gds .lef .v .pg.v \
    $(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef) $(foreach mode,$(handoff_modes),.$(mode).sdc))) \
  $(handoff_ir) $(HANDOFF_OUT)/ir/hot_spots.tsv $(HANDOFF_OUT)/ir/hot_spots.rst

.PHONY: handoff handoff-views
handoff: $(HANDOFF_BUILD)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(HANDOFF_JOBS) handoff-views
	@cd $(HANDOFF_OUT) && sha256sum $(patsubst $(HANDOFF_OUT)/%,%,$(handoff_views)) > SHA256SUMS
	@echo "hand-off views in $(HANDOFF_OUT), listed in SHA256SUMS"

handoff-views: $(handoff_views)

# Combined IR drop
# The specification's limit of 2% (24 mV) holds at 1.25 times power-virus
# power for the two levels' drops added.
ir_volts_VDD = 1.2
ir_volts_VSS = 0
ir_top_csv = $(HANDOFF_SIGNOFF_TOP)/ir/$(1).voltage.csv
ir_channel_csv = $(HANDOFF_SIGNOFF_CHANNEL)/ir/$(1).voltage.csv
ir_combined = python3 -B flow/check/ir_combined.py --top-def $(HANDOFF_TOP)/6_final.def \
  --channel-lef $(HANDOFF_CHANNEL_VIEWS)/ssp_channel.lef --copies 4 --factor 1.25 --limit-mv 24
ir_rail = --rail $(1)=$(2),$(3):$(ir_volts_$(1))
ir_rails = $(foreach net,VDD VSS,$(call ir_rail,$(net),$(call ir_top_csv,$(net)),$(call ir_channel_csv,$(net))))
IR_COMBINED_OUT ?= $(BUILD)/flat
ir_log = $(IR_COMBINED_OUT)/ir_combined

ir_title = ssp_top run $(HANDOFF_TOP_RUN) with ssp_channel run $(HANDOFF_CHANNEL_RUN), power-virus workload

# The map is drawn only when the runs are named
.PHONY: ir-combined ir-combined-cases
ir-combined:
	@mkdir -p $(dir $(ir_log))
	$(ir_combined) $(ir_rails) $(if $(handoff_runs_named),--title "$(ir_title)" --picture $(ir_log).png) 2>&1 \
	  | tee $(ir_log).log

# Bad inputs, each of which must fail the check
# A case is named ir_combined_LEVEL_RAIL_*.csv and stands in for that
# level's voltages of that rail, with the other level's real ones. Only its
# rail is judged, and it is caught when it fails with a verdict that the
# good run does not give.
ir_case_words = $(subst _, ,$(patsubst ir_combined_%,%,$*))
ir_case_net = $(if $(filter vdd,$(word 2,$(ir_case_words))),VDD,VSS)
ir_case_top = $(if $(filter top,$(word 1,$(ir_case_words))),$<,$(call ir_top_csv,$(ir_case_net)))
ir_case_channel = $(if $(filter channel,$(word 1,$(ir_case_words))),$<,$(call ir_channel_csv,$(ir_case_net)))

$(dir $(ir_log))cases/ir_combined_%.log: tests/cases/ir_combined_%.csv FORCE
	@mkdir -p $(@D)
	@echo "bad input $<"
	@$(ir_combined) $(call ir_rail,$(ir_case_net),$(ir_case_top),$(ir_case_channel)) > $@ 2>&1; echo "exit $$?" >> $@

ir_cases = $(patsubst tests/cases/%.csv,$(dir $(ir_log))cases/%.log,$(wildcard tests/cases/ir_combined_*.csv))

ir-combined-cases:
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir-combined > /dev/null
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir-combined-cases-run

.PHONY: ir-combined-cases-run
ir-combined-cases-run: $(ir_cases)
	@if [ -z "$(ir_cases)" ]; then echo "FAIL combined IR cases: none in tests/cases"; exit 1; fi
	@failed=0; \
	for log in $^; do \
	  name=$$(basename $$log .log); first=$$(grep -m1 '^FAIL' $$log); \
	  if [ ! -r $(ir_log).log ]; then \
	    echo "NOT CAUGHT $$name: the good run left no log"; failed=1; \
	  elif grep -q '^exit [1-9]' $$log && [ -n "$$first" ] && ! grep -qxF "$$first" $(ir_log).log; then \
	    echo "caught $$name: $$first"; \
	  else \
	    echo "NOT CAUGHT $$name, see $$log"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL combined IR cases: a bad input passed"; exit 1; fi; \
	echo "PASS combined IR cases: $(words $^) bad inputs failed"

# Bad hot-spot records, each of which must fail the script
# A case stands in for the channel's record, and it is caught when the
# script fails on the case file itself.
hot_spot_cases = $(wildcard tests/cases/hot_spots_*.tsv)
hot_spot_case_out = $(BUILD)/cases/hot_spots

.PHONY: hot-spots-cases
hot-spots-cases:
	@mkdir -p $(hot_spot_case_out)
	@if [ -z "$(hot_spot_cases)" ]; then echo "FAIL hot-spot cases: none in tests/cases"; exit 1; fi
	@failed=0; \
	for case in $(hot_spot_cases); do \
	  name=$$(basename $$case .tsv); log=$(hot_spot_case_out)/$$name.log; \
	  echo "bad input $$case"; \
	  $(hot_spots) --level ssp_channel r00 $$case /dev/null /dev/null --tsv $(hot_spot_case_out)/$$name.out.tsv \
	    > $$log 2>&1; status=$$?; first=$$(grep -m1 '^FAIL' $$log); \
	  if [ $$status -ne 0 ] && [[ "$$first" == *"$$case"* ]]; then \
	    echo "caught $$name: $$first"; \
	  else \
	    echo "NOT CAUGHT $$name (exit $$status), see $$log"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL hot-spot cases: a bad input passed"; exit 1; fi; \
	echo "PASS hot-spot cases: $(words $(hot_spot_cases)) bad inputs failed"
