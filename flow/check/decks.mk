# The kit's extra DRC rules on the top's final GDS, outside CI
#
# Sign-off runs the extra rules flat on one thread, and on the top's GDS that
# run did not end within six hours. This target stands in for it: the kit's
# deck, unchanged, in its hierarchical mode. The channel's GDS is judged by
# sign-off itself (signoff/ssp_channel_extra.toml).
EXTRA_DRC_GDS ?= $(call final,ssp_top)/6_final.gds
EXTRA_DRC_TOP ?= ssp_top
EXTRA_DRC_THREADS ?= 8
PYTHON_EXE ?= python3
decks = $(BUILD)/decks

.PHONY: extra-drc extra-drc-cases
extra-drc:
	@mkdir -p $(decks)/extra
	python3 -B flow/check/extra_drc.py $(EXTRA_DRC_GDS) $(EXTRA_DRC_TOP) $(decks)/extra $(EXTRA_DRC_THREADS) \
	  2>&1 | tee $(decks)/extra.log

# Bad input: a Metal2 island under the extra rules' area bar
extra-drc-cases:
	@mkdir -p $(decks)/cases
	$(PYTHON_EXE) tests/cases/extra_drc_metal2_area.py $(decks)/cases/metal2_area.gds
	@python3 -B flow/check/extra_drc.py $(decks)/cases/metal2_area.gds extra_drc_case $(decks)/cases/metal2_area 2 \
	  > $(decks)/cases/metal2_area.log 2>&1; status=$$?; cat $(decks)/cases/metal2_area.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL extra-rules DRC: .*M2.d' $(decks)/cases/metal2_area.log; then \
	  echo "CAUGHT tests/cases/extra_drc_metal2_area.py"; \
	else \
	  echo "NOT CAUGHT tests/cases/extra_drc_metal2_area.py"; exit 1; \
	fi
