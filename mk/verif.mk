# ============================================================================
# verif.mk : acceptance testbenches of the decoder and the estimator
# ============================================================================

.PHONY: verif-decoder verif-decoder-slow verif-estimator verif-estimator-slow

verif-decoder:
	$(PYTHON) -m pytest -q tests/decoder_accept -m "not slow"

# Coverage files of earlier runs are removed first, because the report merges
# every file in the folder. The report runs even when a test fails.
verif-decoder-slow:
	rm -rf build/verif-decoder/coverage
	status=0; \
	$(PYTHON) -m pytest -q -n $(JOBS) tests/decoder_accept || status=1; \
	$(PYTHON) tests/decoder_accept/line_coverage.py --minimum 90 || status=1; \
	exit $$status

verif-estimator:
	$(PYTHON) -m pytest -q tests/estimator_accept -m "not slow"

# Every run of the coverage benches writes a coverage file, and each estimator
# is reported on its own runs. The reports run even when a test fails.
verif-estimator-slow:
	rm -rf build/verif-estimator/coverage
	status=0; \
	ESTIMATOR_ACCEPT_COVERAGE=$(abspath build/verif-estimator/coverage) \
	  $(PYTHON) -m pytest -q -n $(JOBS) tests/estimator_accept || status=1; \
	$(PYTHON) tests/estimator_accept/line_coverage.py --estimator v1 --minimum 90 || status=1; \
	$(PYTHON) tests/estimator_accept/line_coverage.py --estimator v2 --minimum 90 || status=1; \
	exit $$status
