# Full-size runs outside CI

RELEASE_SEEDS := 1 2 3 4

.PHONY: release release-pnr ooc results

# every seed places in its own process, so run them side by side with -j
release-pnr: $(NETLIST)
	$(MAKE) $(addprefix pnr-seed-,$(RELEASE_SEEDS))

pnr-seed-%: $(NETLIST)
	-$(MAKE) pnr SEED=$*
	@echo "release: seed $* finished, report in $(BUILD)/pnr-grade$(SPEED)-seed$*"

ooc: engine-ooc output-ooc hash-ooc link-rx-ooc link-tx-ooc control-ooc

# rebuild every recorded result from committed files
results: test model model-report model-cycles-eight fullrate hammer saturate fullrate-selftest coverage \
  netlist-smoke ooc release-pnr

release: results bitstream flash-image
