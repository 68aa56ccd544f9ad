# ============================================================================
# ber.mk : block error rate runs of the model chain
# ============================================================================

BER_BUILD   := build/ber
BER_RUNS    := linking floor zero-offset wide f4-shared one-dmrs list-size \
               est-r1 est-r2 est-r4 est-r8 est-level est-f4 est-wide est-range
BER_WORKERS ?= 10
BER_MINUTES ?=

.PHONY: ber ber-test $(addprefix ber-,$(BER_RUNS))

ber: $(addprefix ber-,$(BER_RUNS))

ber-test:
	$(PYTHON) -m pytest -q tests/ber

$(addprefix ber-,$(BER_RUNS)): ber-%:
	mkdir -p $(BER_BUILD)
	$(PYTHON) -m model.ber $* --workers $(BER_WORKERS) --out $(BER_BUILD) \
	    $(if $(BER_MINUTES),--minutes $(BER_MINUTES))
