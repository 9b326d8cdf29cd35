# Release runs

RATE_LINES ?= 240000
RATE_BUILD ?= $(BUILD)/release/rate
COVERAGE_BUILD ?= $(BUILD)/release/coverage
COVERAGE_JOBS ?= 3

.PHONY: rate coverage

# full-length rate run
rate:
	$(PYTHON) tests/release/rate.py --lines $(RATE_LINES) --build $(RATE_BUILD)

# line coverage of every top-level case
coverage:
	$(PYTHON) tests/release/coverage.py --jobs $(COVERAGE_JOBS) --build $(COVERAGE_BUILD)
