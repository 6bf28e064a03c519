# RELEASE REFERENCE
# Release 1.0 is built again from its own commit in a folder of its own, as far as the top's floorplan, so
# that sign-off can compare the block's outline and pins with those of the release.
RELEASE_COMMIT := ecb890b751452a7252cf6e99acd9f055eeb51341
RELEASE_BUILD := build/release-1.0
RELEASE_SRC := $(RELEASE_BUILD)/src
RELEASE_FLOORPLAN := $(RELEASE_SRC)/build/ibanda/pnr/1_floorplan.def

# The thread counts of the release build. Detailed routing takes its count into the stage checksums, so any
# other count would lay out every level again.
RELEASE_THREADS := PNR_THREADS=4 ROUTE_THREADS=8 SYNTH_THREADS=4

.PHONY: release-reference

# git archive gives every file the commit's time, so extracting the tree again changes no time stamp and
# make in the copy rebuilds nothing that was built after the commit. The top is synthesized in a make of
# its own after the partitions, because the partitions' views are found when make reads the Makefile.
release-reference:
	mkdir -p $(RELEASE_SRC)
	git rev-parse --quiet --verify $(RELEASE_COMMIT)^{commit} > /dev/null \
	  || { echo "RELEASE FAIL: commit $(RELEASE_COMMIT) is not in this clone"; exit 1; }
	git archive --output=$(RELEASE_BUILD)/src.tar $(RELEASE_COMMIT)
	tar -x -f $(RELEASE_BUILD)/src.tar -C $(RELEASE_SRC)
	rm $(RELEASE_BUILD)/src.tar
	$(MAKE) -C $(RELEASE_SRC) $(RELEASE_THREADS) views-ldpc_dec views-llr_cond
	$(MAKE) -C $(RELEASE_SRC) $(RELEASE_THREADS) build/ibanda/pnr/1_floorplan.odb
	@test $(RELEASE_FLOORPLAN) -nt $(RELEASE_SRC)/build/ibanda/pnr/1_floorplan.sum \
	  && grep -q '^END PINS' $(RELEASE_FLOORPLAN) \
	  || { echo "RELEASE FAIL: $(RELEASE_FLOORPLAN) was not written by this floorplan"; exit 1; }
	@echo "release 1.0 floorplan: $(RELEASE_FLOORPLAN)"

# BLOCK PINS
# The top places its pins from a table written from the release floorplan. Left to the pin placer, the
# clock, reset, scan and egress pins followed the partitions' views, and 167 of the 463 pins moved when the
# decoder was redrawn. This target writes the table again, and git shows any change.
.PHONY: block-pins
block-pins: release-reference
	$(PYTHON) scripts/block_pins.py --def $(RELEASE_FLOORPLAN) \
	  --source "the top's floorplan of release 1.0 (commit ecb890b, make release-reference)" > flow/ibanda/block_pins.tcl
