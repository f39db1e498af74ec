# Rebuild and sign-off of every level

# Build both levels to GDS, run the sign-off command on each, then the
# project's own checks. Every step runs even when one before it fails, and
# the target fails at the end if any did.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory eco-rtl eco-synth-slice views-slice
	$(MAKE) --no-print-directory final-top power-sources
	@failed=""; \
	for design in aau_slice aau_top; do \
	  echo "signoff: $$design"; \
	  signoff run signoff/$$design.toml || failed="$$failed $$design"; \
	done; \
	for check in check-targets scan-shift scan-shift-top xcheck-final; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory -j2 flat-timing || failed="$$failed flat-timing"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passes"
