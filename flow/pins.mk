# SLICE ABSTRACT PINS
# A derivative's slice abstract is compared with A0's pin block by pin block. The abstracts are
# never prerequisites, because make judges them by file dates and would start the whole flow
# again. A missing abstract fails the comparison.
PIN_REFERENCE := build/gcu_slice/gcu_slice.lef

# One check-pins-NAME target for the abstract under build/NAME, with the options of the comparison.
# A derivative in another outline passes --ignore-positions, for example
# $(eval $(call pins_rule,compact,--ignore-positions)).
define pins_rule
.PHONY: check-pins-$(1)
check-pins-$(1): scripts/pin_compare.py
	$$(PYTHON) scripts/pin_compare.py $(PIN_REFERENCE) build/$(1)/gcu_slice/gcu_slice.lef $(2)
endef

$(eval $(call pins_rule,fast,))

# CASES
# Each case edits a reference abstract and must fail the comparison on the kind named in its first
# line, with the options of its "options" line. A case with a "passes with" line must also pass
# with those options. CI has no routed slice, so the reference is a small abstract of our own in
# A0's format. The same cases apply to A0's abstract with
# PIN_CASE_REFERENCE=build/gcu_slice/gcu_slice.lef, which stays out of the prerequisites as above.
PIN_CASE_REFERENCE ?= tests/cases/pin_compare_reference.lef
PIN_CASE_DIR := build/pins/cases
pin_cases = $(sort $(wildcard tests/cases/pin_compare_*.lef.sed))

.PHONY: check-pins-cases
check-pins-cases: scripts/pin_compare.py tests/cases/pin_compare_reference.lef $(pin_cases)
	@$(pin_case_runs)

define pin_case_runs
mkdir -p $(PIN_CASE_DIR); \
[ -n "$(pin_cases)" ] || { echo "no pin comparison cases"; exit 1; }; \
$(PYTHON) scripts/pin_compare.py $(PIN_CASE_REFERENCE) $(PIN_CASE_REFERENCE) > $(PIN_CASE_DIR)/reference.log \
  || { echo "the reference does not match itself"; cat $(PIN_CASE_DIR)/reference.log; exit 1; }; \
if $(PYTHON) scripts/pin_compare.py $(PIN_CASE_REFERENCE) $(PIN_CASE_DIR)/absent.lef > $(PIN_CASE_DIR)/absent.log; then \
  echo "absent: the pin comparison passed a missing abstract"; exit 1; \
elif ! grep -q "^FAIL  pins file:" $(PIN_CASE_DIR)/absent.log; then \
  echo "absent: the pin comparison failed, but not on file"; cat $(PIN_CASE_DIR)/absent.log; exit 1; \
else echo "absent: fails on file, as it must"; fi; \
for case in $(pin_cases); do \
  name=$$(basename $$case .lef.sed); kind=$$(sed -n '1s/^# fails: //p' $$case); \
  options=$$(sed -n 's/^# options: //p' $$case); passes=$$(sed -n 's/^# passes with: //p' $$case); \
  [ -n "$$kind" ] || { echo "$$name: no kind named in its first line"; exit 1; }; \
  sed -f $$case $(PIN_CASE_REFERENCE) > $(PIN_CASE_DIR)/$$name.lef; \
  if cmp -s $(PIN_CASE_REFERENCE) $(PIN_CASE_DIR)/$$name.lef; then echo "$$name: the case changes nothing"; exit 1; fi; \
  if $(PYTHON) scripts/pin_compare.py $(PIN_CASE_REFERENCE) $(PIN_CASE_DIR)/$$name.lef $$options \
      > $(PIN_CASE_DIR)/$$name.log; then echo "$$name: the pin comparison passed a bad input"; exit 1; \
  elif ! grep -q "^FAIL  pins $$kind:" $(PIN_CASE_DIR)/$$name.log; then \
    echo "$$name: the pin comparison failed, but not on $$kind"; cat $(PIN_CASE_DIR)/$$name.log; exit 1; \
  else echo "$$name: fails on $$kind, as it must"; fi; \
  if [ -n "$$passes" ]; then \
    $(PYTHON) scripts/pin_compare.py $(PIN_CASE_REFERENCE) $(PIN_CASE_DIR)/$$name.lef $$passes \
      > $(PIN_CASE_DIR)/$$name.passes.log \
      || { echo "$$name: fails with $$passes"; cat $(PIN_CASE_DIR)/$$name.passes.log; exit 1; }; \
    echo "$$name: passes with $$passes, as it must"; \
  fi; \
done
endef

CI_TARGETS += check-pins-cases
