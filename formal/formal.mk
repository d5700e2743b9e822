FORMAL_OUT ?= build/formal
FORMAL_NAMES = $(patsubst formal/%/proof.sby,%,$(wildcard formal/*/proof.sby))
FORMAL_MUTANT ?= mutant

.PHONY: formal

# every survivor's proof, each run even after a failure
formal:
	@passed=0; failed=0; \
	for name in $(FORMAL_NAMES); do \
	  if $(MAKE) --no-print-directory formal-$$name; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed proved, $$failed not proved"; \
	test $$failed -eq 0

# the mutant is the unit's first file changed by a sed script, which must also rename the module
formal-%: formal/%/proof.sby formal/%/unit formal/%/check.sv formal/%/$(FORMAL_MUTANT).sed
	@rm -rf $(FORMAL_OUT)/$* && mkdir -p $(FORMAL_OUT)/$*
	@cp formal/$*/proof.sby formal/$*/check.sv $$(cat formal/$*/unit) $(FORMAL_OUT)/$*/
	@sed -f formal/$*/$(FORMAL_MUTANT).sed $$(head -1 formal/$*/unit) > $(FORMAL_OUT)/$*/mutant.sv
	@grep -q '^module [a-z_0-9]*_mutant' $(FORMAL_OUT)/$*/mutant.sv || (echo "FAIL $*: the sed script renames no module"; exit 1)
	@test $$(diff $$(head -1 formal/$*/unit) $(FORMAL_OUT)/$*/mutant.sv | grep -c '^>') -ge 2 || (echo "FAIL $*: the sed script changes no line beside the module name"; exit 1)
	@cd $(FORMAL_OUT)/$* && timeout 1800 sby -f proof.sby > sby.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS' sby.log; then echo "proved $* ($(FORMAL_MUTANT))"; \
	  else echo "FAIL $* ($(FORMAL_MUTANT)): $$(grep -o 'DONE ([A-Z]*.*' sby.log | tail -1), exit $$status, see $(FORMAL_OUT)/$*/sby.log"; exit 1; fi
