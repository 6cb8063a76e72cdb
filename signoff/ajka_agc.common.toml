# ============================================================================
# ajka_agc.common.toml  Sign-off settings shared by both top releases
# ============================================================================

design  = "design.json"
patience = 6

# ----------------------------------------------------------------------------
# Memory macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ajka_agc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ajka_agc_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ajka_agc_bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL declares the ports only"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) that the flow puts where a scan chain changes clock; transparent while their clock is low, so each holds its bit past the later clock's edge in shift mode"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot[*]", "axi_arprot[*]"]
reason = "registers are word addressed, so address bits [1:0] are ignored, and the protection inputs are not decoded (interface, register access)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_jtag_tap.run", "u_mbist_ctrl.done"]
reason = "the MBIST run bit enters clk_core and the done flag returns to jtag_tck, each through a two-flop sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_core.g_sync_assert.stage"]
reason = "the core reset enters through its three-flop reset_sync, which synchronizes assertion and release"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_reset_cfg.g_sync_assert.stage"]
reason = "the configuration reset enters through its three-flop reset_sync, which synchronizes assertion and release"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_quad0.scan_in"]
modes  = ["func", "bist"]
reason = "scan data into the partitions' chains, which the top connects straight to u_quad0's scan_in pins; func and bist hold scan_en low by case analysis, so the scan multiplexers inside the partition, which its timing view does not show, deselect these pins; the data moves only in shift mode, where the pins are timed against the scan clock"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.cap_fail", "u_quad*.bist_fail"]
to     = ["u_jtag_tap.fail_held"]
reason = "the fail flags take no reset and change only during a run, so they stay constant from the rise of done until the next run starts, through a core reset too; the TAP loads them at the falling edge of TCK after the synchronized done rises"
