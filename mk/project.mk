# continuous integration: the checks that run on every landing, about 20 minutes
CI_DIR ?= $(BUILD)/ci
CI_JOBS ?= 4
# ECO 7's lock, design and bench checks judge the copy with the patches of ECO 1, ECO 4, ECO 5, ECO 6
# and ECO 7, so they cover those of the earlier ECOs, which CI no longer runs on their own. The reset
# check runs on the ECO 7 copy's synthesized netlist.
CI_STEPS := ci-signoff ci-eco7 eco7-depths eco7-reset-data ci-flow equiv ci-early check-cells check-scan check-x-rtl check-x-netlist check-rate-switch

.PHONY: ci ci-signoff ci-early
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ok $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAILED $$step"; tail -40 $(CI_DIR)/$$step.log; \
	  fi; \
	  grep -E '^(PASS|FAIL|OPEN|SIGNOFF|figures:)' $(CI_DIR)/$$step.log || true; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# lock, sources, bench, coverage and mutants
ci-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci

# constraints and taps on the placed design, in every mode and corner
ci-early: $(FLOW_DIR)/place/$(TOP).def
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place/$(TOP).def -j $(CI_JOBS) --out $(BUILD)/signoff/early

# credit-flow models, outside CI
.PHONY: model
model:
	bash model/murphi/run.sh $(BUILD)/model

# the whole sign-off of the routed layout, then the project's own checks on it
# with sign-off's extracted parasitics; both run to their end, outside CI
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: gds
	@status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) -j $(CI_JOBS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=final \
	  CHECK_SPEF_SLOW=$(BUILD)/signoff/$(TOP)/parasitics/SS.spef \
	  CHECK_SPEF_FAST=$(BUILD)/signoff/$(TOP)/parasitics/FF.spef || status=1; \
	exit $$status

# the release: sign-off with the release bars, the project's checks, then the hand-off
# views and their checks
.PHONY: release
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory check-abstract || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status
