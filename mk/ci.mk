CI_DIR := build/ci
CI_THREADS := 4

# Every bench run passes, so CI draws mutants too. CI_MUTANTS=0 leaves them out of a quick local run.
# Since the RTL freeze (runs/function_checks.rst) CI also holds the bench to
# its line and branch coverage, about 30 s a level.
CI_MUTANTS ?= 1
comma := ,
CI_FUNCTION_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

# The top's goals are bench figures, so CI holds them to their limits too.
CI_TOP_CHECKS := $(CI_FUNCTION_CHECKS),goals

CI_STEPS := top-function bank-function bank-place bank-early bank-targets bank-abstract top-synth top-early

# A step never stops make. It leaves a .pass or .fail mark and its log, and
# the summary counts the marks. A step whose input step failed fails at once
# instead of building that input again.
ci_needs = test -f $(CI_DIR)/$(1).pass || { echo "step $(1) failed, so this step has no input"; exit 1; }

define ci_step
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/$(1).pass $(CI_DIR)/$(1).fail
	@if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then \
	  touch $(CI_DIR)/$(1).pass; echo "PASS $(1)"; \
	else \
	  touch $(CI_DIR)/$(1).fail; echo "FAIL $(1) (log $(CI_DIR)/$(1).log)"; tail -n 40 $(CI_DIR)/$(1).log; \
	fi
endef

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))

# The kit Liberty is unpacked once, ahead of the parallel steps that share it.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory kit > $(CI_DIR)/kit.log 2>&1 || { tail -n 20 $(CI_DIR)/kit.log; exit 1; }
	@$(MAKE) --no-print-directory -j 3 ci-steps
	@passed=$$(ls $(CI_DIR)/*.pass 2>/dev/null | wc -l); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-steps: $(addprefix ci-,$(CI_STEPS))

# FUNCTION
ci-top-function:
	$(call ci_step,top-function,signoff run signoff/fmc_top.toml --only $(CI_TOP_CHECKS) -j $(CI_THREADS) --out $(CI_DIR)/top-function)

ci-bank-function:
	$(call ci_step,bank-function,signoff run signoff/fmc_bank.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_DIR)/bank-function)

# BANK THROUGH GLOBAL PLACEMENT
# The flow's own place stage stops on an unconstrained endpoint, an SDC name
# that matches nothing, an illegal macro and an unconnected supply pin.
ci-bank-place:
	$(call ci_step,bank-place,$(MAKE) --no-print-directory bank-place)

ci-bank-early: ci-bank-place
	$(call ci_step,bank-early,$(call ci_needs,bank-place); signoff run signoff/fmc_bank.toml --early build/fmc_bank/place.odb -j $(CI_THREADS) --out $(CI_DIR)/bank-early)

ci-bank-targets: ci-bank-place
	$(call ci_step,bank-targets,$(call ci_needs,bank-place); python3 scripts/check_targets.py --level fmc_bank)

# TOP FROM ITS NETLIST
# The top is judged with the placed bank's views, so that paths into the
# partition are timed too.
ci-bank-abstract: ci-bank-place
	$(call ci_step,bank-abstract,$(call ci_needs,bank-place); $(MAKE) --no-print-directory bank-abstract)

ci-top-synth:
	$(call ci_step,top-synth,$(MAKE) --no-print-directory top-synth)

# The configuration names the routed bank's views, which CI does not build,
# so this step reads a copy that names the placed bank's.
ci-top-early: ci-top-synth ci-bank-abstract
	$(call ci_step,top-early,$(call ci_needs,top-synth); $(call ci_needs,bank-abstract); \
	  mkdir -p $(CI_DIR)/signoff; \
	  sed 's#build/fmc_bank/views/#build/fmc_bank/abstract/#g' signoff/fmc_top.toml > $(CI_DIR)/signoff/fmc_top.toml; \
	  signoff run $(CI_DIR)/signoff/fmc_top.toml --early build/fmc_top/synth.v -j $(CI_THREADS) --out $(CI_DIR)/top-early)
