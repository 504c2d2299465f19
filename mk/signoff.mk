# Full sign-off from a clean build

# make signoff builds both levels to GDS in a folder of its own, which it empties first, then runs
# sign-off on the partition and on the top and the project's own checks. Every step runs even after
# a failure, and the target fails at the end if any step failed.
SIGNOFF_BUILD ?= $(BUILD)/release
SIGNOFF_STEPS := signoff-build signoff-link signoff-top signoff-checks-sim signoff-checks-sta

.PHONY: signoff $(SIGNOFF_STEPS)

signoff:
	rm -rf $(SIGNOFF_BUILD)
	@mkdir -p $(SIGNOFF_BUILD)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step started at $$(date +%T)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf 'signoff %-20s %s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_BUILD)/summary.txt; \
	done; \
	cat $(SIGNOFF_BUILD)/summary.txt; \
	if [ $$failed -ne 0 ]; then echo "SIGNOFF RUN FAIL"; exit 1; fi; \
	echo "SIGNOFF RUN PASS"

# build both levels to GDS
signoff-build:
	$(MAKE) --no-print-directory BUILD=$(SIGNOFF_BUILD) link-final views $(SIGNOFF_BUILD)/pob_link/views/pob_link.gds top-final

# sign off the partition, then the top, which reads the partition's report
signoff-link:
	signoff run signoff/pob_link.toml -D layout=$(SIGNOFF_BUILD)/pob_link -j $(THREADS) \
	  --out $(SIGNOFF_BUILD)/signoff/pob_link

signoff-top:
	signoff run signoff/pob_top.toml -D layout=$(SIGNOFF_BUILD)/pob_top -D link_views=$(SIGNOFF_BUILD)/pob_link/views \
	  -D link_report=$(SIGNOFF_BUILD)/signoff/pob_link/report.json -j $(THREADS) --out $(SIGNOFF_BUILD)/signoff/pob_top

# run the project's own checks on the same build
signoff-checks-sim:
	$(MAKE) --no-print-directory BUILD=$(SIGNOFF_BUILD) checks-sim

signoff-checks-sta:
	$(MAKE) --no-print-directory BUILD=$(SIGNOFF_BUILD) sta-checks
