SCAN_CHECK := openroad -exit -no_init -threads 1 scripts/check_scan.tcl

.PHONY: scan-check scan-check-fails

# the chains as stitched in the database, traced from scan_in to scan_out
scan-check: $(FLOW_BUILD)/scan.odb
	$(call flow_run,scan_check,$(FLOW_ENV) CHECK_SCAN_DB=$< $(SCAN_CHECK))
	@grep '^check_scan:' $(FLOW_BUILD)/scan_check.log

# The check must reject a copy in which a first synchronizer stage ends a clk_core chain
# and a pclk flop sits in another clk_core chain. Both faults must be named, so that a
# check that fails for some other reason does not pass here.
$(FLOW_BUILD)/broken_scan.odb: $(FLOW_BUILD)/scan.odb tests/cases/break_chains.tcl
	$(call flow_run,broken_scan,env SCAN_DB=$< BROKEN_DB=$@ openroad -exit -no_init -threads 1 tests/cases/break_chains.tcl)
	@grep '^break_chains:' $(FLOW_BUILD)/broken_scan.log

scan-check-fails: $(FLOW_BUILD)/broken_scan.odb
	! $(FLOW_ENV) CHECK_SCAN_DB=$< $(SCAN_CHECK) > $(FLOW_BUILD)/scan_check_broken.log 2>&1
	@grep '^check_scan: \(FAIL\|also\)' $(FLOW_BUILD)/scan_check_broken.log || tail -n 20 $(FLOW_BUILD)/scan_check_broken.log
	@grep -q 'ends on .*, not the last stage of its synchronizer' $(FLOW_BUILD)/scan_check_broken.log \
	  || { echo "scan-check-fails: the synchronizer stage at a chain end was not caught"; exit 1; }
	@grep -q 'mixes the clk_core and pclk trees' $(FLOW_BUILD)/scan_check_broken.log \
	  || { echo "scan-check-fails: the pclk flop in a clk_core chain was not caught"; exit 1; }
