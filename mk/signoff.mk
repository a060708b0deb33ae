# Whole sign-off of both levels from the committed files

SIGNOFF_JOBS ?= 8
SIGNOFF_CHECKS := flat-timing power ir-engine scan-shift reset-xcheck bench-gating

# Build every level to GDS, sign each off in turn, then run the project's own checks
# A failed level or check does not stop the rest, so that one run shows every miss; the target fails at the end.
signoff:
	$(MAKE) final-obe_partition abstract-obe_partition final-obe_engine abstract-obe_engine handoff
	@status=0; failed=; \
	for level in obe_partition obe_engine; do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record || { status=1; failed="$$failed $$level"; }; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every level and check passed"; \
	else echo "signoff: failed:$$failed"; fi; \
	exit $$status
