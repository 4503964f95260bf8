FORMAL := build/formal

.PHONY: formal formal-mutants

# halt cause rules on the descriptor queue alone and on the core's status path,
# with the covers that show their cases are reached; an unknown result fails
formal:
	@mkdir -p $(FORMAL)
	sby -f -j 2 --prefix $(FORMAL)/halt_cause formal/halt_cause.sby > $(FORMAL)/halt_cause.log 2>&1 \
	  || { grep -E "DONE|failed assertion|unreached|ERROR" $(FORMAL)/halt_cause.log; tail -5 $(FORMAL)/halt_cause.log; exit 1; }
	@grep -h "DONE (" $(FORMAL)/halt_cause.log
	@for task in queue top cover; do \
	  test -e $(FORMAL)/halt_cause_$$task/PASS || { echo "formal: $$task did not pass"; exit 1; }; \
	done

# each proof must fail on its own small mutation of a copy of the RTL
formal-mutants:
	python3 formal/mutants.py $(FORMAL)/mutants
