include = "signoff/venc_chip.limits.toml"
design = "design.json"

# Flat level of 33,000 cells, 13 macros and 80 pads
patience = 4

# The flow's build folder; another can be given with -D build=PATH
[vars]
build = "build/venc_chip"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Pad ring Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAM macros
# The models add one stuck cell that the bench's BIST run names by plusarg.
# The kit has no -40 C view of the SRAMs. Their nearest fast view, at 1.32 V
# and -55 C, is named here for the fast corner, so that the choice is explicit.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# Timing modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/mbist.sdc"]

# Leave the kit's extra rules out, as a release of this size does, since
# they take over an hour on a 3 mm die
[decks]
extra_rules = false

# Output pads facing the board
[[timing.macro_pin]]
name = ["pad_out_data_*/pad", "pad_out_valid/pad", "pad_ring_out/pad", "pad_scan_out_*/pad"]
reason = "the pads' Liberty caps their load at 2.6 to 9.7 pF by corner, below the 10 pF board load, while their delay tables reach 30 pF"

# Power over the workload's encode burst
[power]
mode = "func"
workload = "test=workload"

# Scan inserted by the flow
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are stitched during placement, so the RTL's scan ports are tied off"

# ----------------------------------------------------------------------------
# Crossings and structural allowances of the core RTL
# ----------------------------------------------------------------------------

# No [[allow]] entry is needed. On the flow's placement with the scan chains
# stitched, the structure check finds no latch, loop, constant output, unread
# input or badly driven net.

# Raw resets, each into the rst_sync of the domain that it clears
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n asserts each domain's rst_sync asynchronously and is released by it"

[[crossing]]
scheme = "reset"
from = ["u_core.core_reset", "u_core.u_ring.vid_reset"]
reason = "ring bits core_reset and vid_reset assert the rst_sync of the domain that they clear, and reach the other domains through sync_2ff"

# In test mode rst_n bypasses the reset synchronizers and reaches every register
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "scan capture bypasses every rst_sync, so that the tester drives each register's reset directly from rst_n"

# Video FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vid_fifo.u_write_sync.d", "u_core.u_vid_fifo.read_gray", "u_core.u_vid_fifo.read_count[4]"]
reason = "Gray-coded pointers through sync_2ff, one bit changing a word. Synthesis merges the read pointer's top Gray bit with its binary count."

# Hand-over, configuration and BIST toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_core.half_ready", "u_core.half_release", "u_core.cfg_request", "u_core.cfg_ack", "u_core.bist_start", "u_core.bist_run_b", "u_core.bist_go_b", "u_core.bist_ready_b", "u_core.bist_done_b", "u_core.u_mbist.done", "u_core.u_mbist.refused"]
reason = "toggles and levels that change at most once in several cycles of the receiving clock, each through sync_2ff"

# Status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_core.fmt_idle", "u_core.u_band_store.band_drop", "u_core.u_packer.overrun", "u_core.u_vid_rx.code_error", "u_core.u_vid_rx.field_status", "u_core.u_vid_rx.locked", "u_core.u_vid_rx.overflow"]
reason = "sticky bits and slow levels, each bit through its own sync_2ff"

# Held words read across a boundary
[[crossing]]
scheme = "qualified"
from = ["u_core.u_vid_fifo.entry"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rate_est.shadow_min_step", "u_core.u_rate_est.shadow_class_enable"]
reason = "configuration shadow, held while the update toggle is unanswered and loaded into staging on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_packer.snap_segments", "u_core.u_packer.snap_step"]
reason = "counter snapshot, changed only at a hand-over and passed to the ring node only while cfg_busy, which waits for the synchronized acknowledge, is low (0 while it is set)"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.fail"]
reason = "BIST fail bits, held after the march and passed to the ring only while the synchronized done is high"

# ----------------------------------------------------------------------------
# Faults for the own checks that make signoff runs after the sign-off run
# ----------------------------------------------------------------------------

# Each build writes a damaged copy beside the built file, under a new name.
# Sign-off also runs each command on a clean copy of the project, without the
# build, so the command falls back to the built file where no damaged copy
# exists. Delete a damaged copy that a build run by hand leaves in the build
# folder, because the clean run would read it. Paths are written out instead
# of taken from $build, so that a -D build with an absolute path cannot lead
# a build into the real build folder.

# Scan shift
[[fault]]
name = "scan_link_crossed"
build = "openroad -no_splash -threads 1 -python -exit tests/faults/scan_link_crossed.py build/venc_chip/6_final.odb build/venc_chip/6_final_scan_crossed.odb"
command = "make check-scan ODB=$(ls build/venc_chip/6_final_scan_crossed.odb 2>/dev/null || echo build/venc_chip/6_final.odb)"
says = "SCAN SHIFT FAIL"
needs = ["build/venc_chip/6_final.odb"]

# Four-state reset
[[fault]]
name = "reset_tied_high"
build = "openroad -no_splash -threads 1 -python -exit tests/faults/reset_tied_high.py build/venc_chip/6_final.odb build/venc_chip/6_final_reset_tied.odb"
command = "make check-reset ODB=$(ls build/venc_chip/6_final_reset_tied.odb 2>/dev/null || echo build/venc_chip/6_final.odb)"
says = "FOUR STATE FAIL"
needs = ["build/venc_chip/6_final.odb"]

# Insertion delay and trunk width, at the slow corner
[[fault]]
name = "trunk_segment_narrow"
build = "openroad -no_splash -threads 1 -python -exit tests/faults/trunk_segment_narrow.py build/venc_chip/6_final.odb build/venc_chip/6_final_trunk_narrow.odb"
command = "make check-insertion CORNERS=slow DATABASE=$(ls build/venc_chip/6_final_trunk_narrow.odb 2>/dev/null || echo build/venc_chip/6_final.odb)"
says = "core clock trunk segments under twice the minimum width"
needs = ["build/venc_chip/6_final.odb", "build/venc_chip/6_final_slow.spef"]

# Current density
# A copy of the project keeps only the report of a sign-off run's folder, so
# the ir files that this run writes never reach the fault. It reads instead a
# window of run s9's currents (tests/cases/current_window), which passes on the
# final database without the fault. Cut the window again after the power
# grid changes.
[[fault]]
name = "supply_current_raised"
build = "python3 tests/faults/supply_current_raised.py tests/cases/current_window build/venc_chip/currents_raised"
command = "make check-current IR_DIR=$(ls -d build/venc_chip/currents_raised 2>/dev/null || echo tests/cases/current_window)"
says = "current_density FAIL: over the derated limit on VDD"
needs = ["build/venc_chip/6_final.odb"]

# Routing layers
[[fault]]
name = "signal_on_top_metal"
build = "openroad -no_splash -threads 1 -python -exit tests/faults/signal_on_top_metal.py build/venc_chip/6_final.odb build/venc_chip/6_final_top_metal.odb"
command = "make check-routing FINAL_DB=$(ls build/venc_chip/6_final_top_metal.odb 2>/dev/null || echo build/venc_chip/6_final.odb)"
says = "nets or ports above Metal5"
needs = ["build/venc_chip/6_final.odb"]

# Floorplan and utilization
# The copy holds none of the flow's earlier databases, so -o keeps make from
# building the placed database again before the check.
[[fault]]
name = "core_off_square"
build = "openroad -no_splash -threads 1 -python -exit tests/faults/core_off_square.py build/venc_chip/6_final.odb build/venc_chip/6_final_core_off_square.odb"
command = "make -o build/venc_chip/3_place.odb check-floorplan CHECK_DB=$(ls build/venc_chip/6_final_core_off_square.odb 2>/dev/null || echo build/venc_chip/6_final.odb)"
says = "FAIL square core"
needs = ["build/venc_chip/6_final.odb"]
