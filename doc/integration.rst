Integrating venc_chip
=====================

``venc_chip`` is a complete die in IHP SG13G2, 3,092.04 um square, with an
80-pad ring, a seal ring and fill. It runs from a 1.2 V core supply (VDD,
VSS) and a 3.3 V pad supply (IOVDD, IOVSS), and takes three asynchronous
clocks from the board: core_clk at 115 MHz, the forwarded video clock
vid_clk at 74.25 MHz and the system clock sys_clk at 37.125 MHz. Video words
enter on vid_data, sync blocks leave on out_data, and a register ring on
sys_clk carries configuration, status and the BIST controls. What is seen at
the ports and in the ring is specified in :doc:`interface`.

The design is not signed off: the sign-off run of record ends with one open
item, which Known limits below describes. The results that the acceptance
names are in :doc:`results`.

Hand-off views
--------------

``make handoff`` builds every view from the routed database into the build
folder, ``build/venc_chip`` unless you set ``BUILD_DIR``. It ends with
``make handoff-read``, which reads each view back as you would: the abstract
and the timing models in OpenROAD, the netlist with supply pins in Yosys, the
GDS in KLayout, and for each corner the netlist, its parasitics and the
constraints of every mode in OpenSTA. A view that gives an error or a warning
fails the step, and its logs are ``logs/6_read_*.log`` in the build folder.
Nothing is timed there. ``make signoff`` runs ``make handoff`` first.

=========================  ================  =======================================================
File                       Target            Content
=========================  ================  =======================================================
``6_final.gds``            ``make gds``      Layout with seal ring and metal, active and poly fill
``6_final.lef``            ``make views``    Abstract, every layer blocked to the die edge
``6_final_<corner>.lib``   ``make views``    Timing model of each corner (slow, typ, fast), from the
                                             func constraints and that corner's parasitics
``6_final.v``              ``make final``    Netlist without fill, tap and spacer cells. The antenna
                                             diodes stay, because the SPEF names their pins
``6_final_pg.v``           ``make final``    Netlist with supply pins and every cell
``6_final_<corner>.spef``  ``make final``    Extracted parasitics of each corner (slow, typ, fast)
``6_final_<mode>.sdc``     ``make views``    Constraints of each mode, clocks propagated, written by
                                             the timer: ``6_final_func.sdc``, ``6_final_shift.sdc``,
                                             ``6_final_capture.sdc`` and ``6_final_mbist.sdc``
``6_final.sdc``            ``make final``    The func constraints that the timing models use
``6_final.odb``            ``make final``    Final database, also written as ``6_final.def``
=========================  ================  =======================================================

The kit's extraction rules hold one corner, so the three SPEF files hold the
same extraction under each corner's name. Sign-off's corner check takes the
slow and fast corners' wire capacitance as that extraction's times 1.12 and
0.88.

=================  ================  ===========================================
Corner             Core, I/O supply  Liberty used
=================  ================  ===========================================
slow_1p08V_125C    1.08 V, 3.0 V     Standard cells, pads and SRAMs at 125 C
typ_1p20V_25C      1.2 V, 3.3 V      Standard cells, pads and SRAMs at 25 C
fast_1p32V_m40C    1.32 V, 3.6 V     Standard cells and pads at -40 C, SRAMs at
                                     -55 C (the kit has no -40 C view of them)
=================  ================  ===========================================

Pinout and supplies
-------------------

:doc:`pinout` lists every pad with its side, order, position, signal,
direction, pad cell and clock. Video data uses the west edge and the west end
of the north edge, the output bus and the ring the east edge, and the clocks,
reset and test pins the south edge. Each signal's port pin is its 70 um bond
pad on TopMetal2.

The core supply enters through six VDD and six VSS pads spread over the four
sides, and the pad supply through ten IOVDD and ten IOVSS pads. The pad
cells' supply rails join all pads of a net by abutment. Bond every supply pad,
because the IR drop and current density in :doc:`results` were analysed with
all six VDD and all six VSS pads feeding the core.

Timing constraints
------------------

The chip is timed in four modes. Each mode has a top file in
``flow/constraints``, which sets the mode's constants and sources the files
for the clocks, the derates, the board loads, the port budgets and the
clock crossings. You read it from the repository's root, for example with
``read_sdc flow/constraints/func.sdc``, or take the flat file of the mode
from the hand-off views. The clocks are ideal unless ``::clock_tree_built``
is 1 when the file is read, in which case they are propagated from their
pads.

=========  ============  =========  =======  ======================================  ============
Mode       File          test_mode  scan_en  Other constants                         Clocks
=========  ============  =========  =======  ======================================  ============
func       func.sdc      0          0        scan_in low                             functional
shift      shift.sdc     1          1        rst_n high                              50 ns each
capture    capture.sdc   1          0        scan_in low                             functional
mbist      mbist.sdc     0          0        scan_in low, the BIST enable            functional
                                             registers of u_mbist and u_mbist_b
                                             high
=========  ============  =========  =======  ======================================  ============

scan_in is held low outside shift because the kit's scan flip-flops check
their scan input even while scan_en deselects it. rst_n is held high in shift
because in test mode it reaches the reset of every register directly. In
mbist the held enables select the BIST port of every macro and the BIST read
capture, so the march paths are timed as they run. In func the enables are
free, so that mode times the functional and the BIST paths together.

===========  ==========  ===============  ================  ================
Clock        Period      Setup margin     Hold margin       Period in shift
===========  ==========  ===============  ================  ================
core_clk     8.6957 ns   0.261 ns         0.05 ns           50 ns
vid_clk      13.468 ns   0.405 ns         0.05 ns           50 ns
sys_clk      26.936 ns   0.809 ns         0.05 ns           50 ns
===========  ==========  ===============  ================  ================

Every clock is created on its pad port with a 50% duty cycle. In shift the
setup margin is 1.5 ns for every clock. Every cell and net is derated by 5%
early and late.

The clocks are asynchronous in every mode. Each path between two of them is
bounded to 8.0 ns of data delay without clock latency and has no hold check,
because it ends in a two-stage synchronizer, a reset synchronizer or a
register that a synchronized toggle qualifies. rst_n is asynchronous and is
bounded in the same way from its pad in func, capture and mbist.

Port delays are given at the pad pins and count from the rising edge of the
clock at its own pad pin. Every input is driven with a 1 ns edge, and every
output drives 10 pF.

======================================  ===============  =========  =============  ==============
Ports                                   Modes            Clock      Input delay    Output delay
======================================  ===============  =========  =============  ==============
vid_data[19:0]                          func, capture,   vid_clk    6.0, 6.0 ns
                                        mbist
ring_in, ring_en                        func, capture,   sys_clk    2.0, 13.5 ns
                                        mbist
out_data[7:0], out_valid, ring_out      func, capture,   sys_clk                   0.0, 14.936 ns
                                        mbist
scan_in[2:0], scan_out[2:0]             shift            core_clk   2.0, 20.0 ns   0.0, 20.0 ns
scan_in[3], scan_out[3], vid_data       shift            vid_clk    2.0, 20.0 ns   0.0, 20.0 ns
scan_in[4], scan_out[4], ring_in,       shift            sys_clk    2.0, 20.0 ns   0.0, 20.0 ns
ring_en, out_data, out_valid, ring_out
======================================  ===============  =========  =============  ==============

Each pair of numbers is the minimum and the maximum delay.

Power-up and reset
------------------

The specification sets no order for VDD and IOVDD. Bring the chip up as
follows:

#. Hold rst_n low, and test_mode, scan_en and scan_in[4:0] low, while the
   supplies come up.
#. Start all three clocks, and keep rst_n low for at least 100 ns with every
   clock running. A domain whose clock is stopped stays in reset.
#. Release rst_n at any time. Each domain leaves reset on the second rising
   edge of its own clock after the release and accepts a transfer from the
   third. out_valid, ring_out and scan_out are low while rst_n is low.
#. Optionally write the configuration through the ring. After reset
   min_step is 0 and class_enable is 1.
#. Send video. The receiver locks on the first valid EAV, and encoding starts
   with the first field that begins after the lock. rst_n cuts the sync block
   in progress, and a core reset completes it with 00.

The ring bits core_reset and vid_reset reset the core or the video domain
alone. They take effect at the end of the frame that writes them, and any two
frames are far enough apart to meet their minimum length of four sys_clk
cycles. :doc:`plan` gives what each reset does to the other domains.

Programming the register ring
-----------------------------

The ring is a 96-bit shift register on sys_clk. ring_in and ring_en are
registered at the pins, so the ring acts one cycle after the edge that
samples them. A frame is 96 rising edges with ring_en high. The first bit
that you shift in ends in R[0], and while you shift a frame in, ring_out
gives you the ring's captured contents, R[0] first, so every frame is also a
read. The frame is written on the second rising edge that samples ring_en
low after it, if its key R[7:0] is A5 and its update bit R[8] is 1. Keep two
frames at least 98 cycles apart.

To change the configuration while the chip encodes:

#. Shift in a frame with key 00 and read the ring, to learn the current
   values of the read-write fields.
#. Shift in a frame with key A5, update 1, the read-write fields as read
   (core_reset R[9] and vid_reset R[10] unchanged), and the new min_step
   R[36:32] and class_enable R[37]. Every read-write field takes its value
   from a write frame, so the frame must carry the values that you keep.
#. Read until cfg_busy R[12] is 0. If cfg_rejected R[13] is 1, the write came
   while a hand-over was in progress and was not taken: clear the bit by
   writing 1 to it and write the configuration again.

A new configuration applies from the next field. The register map, the
sticky bits and every case in which two requests meet are in
:doc:`interface`.

Scan test
---------

Every flip-flop is on one of five chains. Each chain stays within one clock
domain, so no lockup latch is needed, and the shift simulation of the final
netlist runs the three clocks in phase. The lengths below are those of run
s11's final netlist.

=====  ========  ===========  ============  ==========
Chain  Clock     Input        Output        Flip-flops
=====  ========  ===========  ============  ==========
0      core_clk  scan_in[0]   scan_out[0]   2,275
1      core_clk  scan_in[1]   scan_out[1]   2,275
2      core_clk  scan_in[2]   scan_out[2]   2,274
3      vid_clk   scan_in[3]   scan_out[3]   471
4      sys_clk   scan_in[4]   scan_out[4]   891
=====  ========  ===========  ============  ==========

To shift, hold test_mode and scan_en at 1 and rst_n at 1, and run each clock
at 20 MHz (50 ns) or slower from its own pin. Change scan_in no earlier than
2.0 ns and no later than 20.0 ns after the rising edge of its chain's clock,
and strobe scan_out from 30 ns after that edge until the next one. Loading
the longest chains takes 2,275 shift cycles.

To capture, keep test_mode at 1 and set scan_en to 0, with scan_in held
low. The clocks may then run at their functional periods, at which the
capture mode is timed. In test mode rst_n reaches the reset of every register
directly, bypassing the reset synchronizers, so rst_n is a test input of its
own in capture. The paths between clock domains are bounded as in func and
have no hold check, so a pattern that pulses two clocks in one capture cycle
must not rely on a value that crosses between them. scan_out reads 0 whenever
scan_en is 0.

The shift simulation of the final netlist and the capture timing are in
:doc:`results`. The project supplies no test patterns.

Memory BIST
-----------

BIST tests all 13 macros with March C-, started and read through the ring.
It runs only while core_reset is held and the sync-block formatter is idle,
and is otherwise refused. Each write frame below has key A5 and update 1 and
carries the other read-write fields as last read.

#. Write a frame with core_reset set.
#. Write a later frame with core_reset and bist_start R[11] both set. A
   bist_start in the same frame as the core_reset can be refused while the
   formatter completes its sync block.
#. Wait at least 5,120 core_clk cycles and 2,560 sys_clk cycles (about
   114 us at the nominal clocks), then read until done R[94] is 1.
#. Check that refused R[95] is 0, then read the fail bits R[92:80] (bs_a0 to
   bs_a4, bs_b0 to bs_b4, cb0, cb1, port A of ofifo) and fail_b R[93] (port B
   of ofifo). They are valid while done is 1 and clear at the next start.
#. Write a frame with core_reset clear to resume encoding.

A bist_start while BIST runs is ignored. refused is sticky until rst_n.
Clearing core_reset before done is 1 ends the run, and done then stays 0.
Release 1.0 lacks this mend and keeps the macros on their BIST ports until
the run ends (:doc:`release_notes`), so with it hold core_reset until done.
After BIST the macros hold march data, which is why BIST ends into the core
reset that you still hold. The result of this procedure on the final
netlist, with stuck cells in three macros, is in :doc:`results`.

What the board must provide
---------------------------

==================================  ==================================================================
Item                                Requirement at the chip's pins
==================================  ==================================================================
VDD, VSS                            1.2 V core supply on all six VDD and six VSS pads
IOVDD, IOVSS                        3.3 V pad supply on all ten IOVDD and ten IOVSS pads
core_clk                            At most 115 MHz (period at least 8.6957 ns)
vid_clk                             At most 74.25 MHz (13.468 ns), forwarded with the video words
sys_clk                             At most 37.125 MHz (26.936 ns)
Clocks in scan shift                At most 20 MHz (50 ns) on each clock pin
vid_data[19:0]                      Changes 6.0 ns after each rising vid_clk edge
ring_in, ring_en                    Change no earlier than 2.0 ns and settle by 13.5 ns after each
                                    rising sys_clk edge
out_data, out_valid, ring_out       Change no earlier than the rising sys_clk edge and settle by 12 ns
                                    after it, into a load of at most 10 pF
rst_n                               Low for at least 100 ns with every clock running, asserted and
                                    released at any time
test_mode, scan_en, scan_in[4:0]    Tied low in normal operation
Every input                         Edges of 1 ns or less
Tester in shift                     Inputs change no earlier than 2.0 ns and settle by 20.0 ns after
                                    the rising edge of their chain's clock. Outputs are read from
                                    30 ns after that edge until the next one. rst_n is held high.
==================================  ==================================================================

Known limits
------------

One sign-off item is open, and it is listed in ``signoff/pending``. The
routing check's ``top_layer`` item counts the chip's ports, which are the bond
pads on TopMetal2, as nets above Metal5, so it fails on all 48 signal ports.
Its help text says that ports count, and no chip whose pad ring ends on
TopMetal2 can pass it, so this is a fault of the command and not of the
layout. ``checks/routing_layers.py`` (``make check-routing``) stands in for
the item. It passes on run s11's final database, in which every signal and
clock wire is on Metal1 to Metal5 and every port pin above Metal5 lies on a
bond pad.

The output pads (out_data, out_valid, ring_out and scan_out) drive the 10 pF
board load, but their Liberty limits the load to between 2.6 pF (slow corner)
and 9.7 pF (fast corner). Their outside pins are therefore listed under
``[[timing.macro_pin]]`` in ``signoff/venc_chip.toml``, with that reason, and
are held to the range of their delay tables, which reach 30 pF. The output
timing at 10 pF comes from those tables, but the pads' own capacitance limit
is not met at that load.

The kit has no -40 C view of the SRAMs, so their view at 1.32 V and -55 C
stands in at the fast corner (1.32 V, -40 C). Every figure at the fast
corner that involves an SRAM is therefore an estimate. Among them are the
worst hold slack of run s11 (+0.041 ns, ending on an SRAM data pin), the
fast corner's setup slack and insertion delays, and the timing model
``6_final_fast.lib``.
