# ============================================================================
# checks.mk  Four-state reset and scan shift checks
# ============================================================================

CHECKS_DIR := build/checks

.PHONY: check-xreset check-scan-quad check-selftest

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# XRESET_RTL takes another file list, for example a modified copy of the RTL.
XRESET_RTL ?= $(TOP_RTL)

check-xreset:
	XRESET_DEFINES="$(TOP_DEFINES)" scripts/xreset/run.sh $(CHECKS_DIR)/xreset $(XRESET_RTL)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# NETLIST is a Verilog netlist or a database to write one from. The final
# netlist is taken once the flow has written it.
NETLIST  ?= $(firstword $(wildcard build/agc_quad/6_final.v) build/agc_quad/3_place.odb)
SCAN_LOG ?= $(wildcard build/agc_quad/3_place.log)

check-scan-quad:
	OPENROAD=$(OPENROAD) scripts/scan_shift/run.sh $(CHECKS_DIR)/scan $(NETLIST) $(SCAN_LOG)

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------

# Each check must pass on the design and fail on a broken copy of it: the
# register file without the reset of axi_bvalid, and the netlist with
# scan_in[3] cut from the first flop of its chain.
SELFTEST_DIR := $(CHECKS_DIR)/selftest

check-selftest:
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)/rtl
	cp $(TOP_RTL) $(SELFTEST_DIR)/rtl/
	sed -i '0,/axi_bvalid *<= 1.b0;/{/axi_bvalid *<= 1.b0;/d}' $(SELFTEST_DIR)/rtl/agc_regfile.sv
	! cmp -s rtl/agc_regfile.sv $(SELFTEST_DIR)/rtl/agc_regfile.sv
	scripts/xreset/run.sh $(SELFTEST_DIR)/xreset_design $(TOP_RTL) > $(SELFTEST_DIR)/xreset_design.log
	! scripts/xreset/run.sh $(SELFTEST_DIR)/xreset_broken $(addprefix $(SELFTEST_DIR)/rtl/,$(notdir $(TOP_RTL))) \
	    > $(SELFTEST_DIR)/xreset_broken.log
	grep -q 'axi_bvalid unknown' $(SELFTEST_DIR)/xreset_broken.log
	OPENROAD=$(OPENROAD) scripts/scan_shift/run.sh $(SELFTEST_DIR)/scan_design $(NETLIST) $(SCAN_LOG) \
	    > $(SELFTEST_DIR)/scan_design.log
	sed "s/\.SCD(scan_in\[3\])/.SCD(1'b0)/" $(SELFTEST_DIR)/scan_design/netlist.v > $(SELFTEST_DIR)/scan_cut.v
	! cmp -s $(SELFTEST_DIR)/scan_design/netlist.v $(SELFTEST_DIR)/scan_cut.v
	! scripts/scan_shift/run.sh $(SELFTEST_DIR)/scan_broken $(SELFTEST_DIR)/scan_cut.v $(SCAN_LOG) \
	    > $(SELFTEST_DIR)/scan_broken.log
	grep -q '^SCAN FAIL' $(SELFTEST_DIR)/scan_broken.log
	@echo "check-selftest: PASS, both checks fail on their broken copies"
