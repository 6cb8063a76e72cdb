.. ============================================================================
.. interface.rst  Ports and registers of ajka_agc
.. ============================================================================

################################
Ajka-AGC Interface Specification
################################

1 Ports
=======

ajka_agc takes one 8-bit sample per track per clk_core cycle on a common
valid, returns one 13-bit slot per track on det_data six cycles later, and
passes the pass-through bus from west to east in three cycles. Settings,
status, loop-state readback and the capture memory are reached over AXI4-Lite
on clk_cfg, and the memory BIST over JTAG. Table 1 lists every port. Track t
is 0 to 15.

.. list-table:: Table 1. Ports of ajka_agc
   :header-rows: 1
   :widths: 28 6 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - Core clock, 137.5 MHz
   * - clk_cfg
     - in
     - 1
     -
     - Configuration clock, clk_core / 2, rising edges aligned
   * - jtag_tck
     - in
     - 1
     -
     - Test clock, 20 MHz, asynchronous
   * - rst_core_n, rst_cfg_n, jtag_trst_n
     - in
     - 1 each
     - own clock
     - Resets, active low, asynchronous pins
   * - adc_data
     - in
     - 128
     - clk_core
     - Sample of track t on adc_data[8t+7:8t], signed
   * - adc_valid
     - in
     - 1
     - clk_core
     - All 16 samples valid
   * - det_data
     - out
     - 208
     - clk_core
     - Slot of track t on det_data[13t+12:13t] = {dropout, decision[1:0],
       sample[9:0]}
   * - pt_in_data, pt_in_valid
     - in
     - 128, 1
     - clk_core
     - Pass-through word and its valid
   * - pt_out_data, pt_out_valid
     - out
     - 128, 1
     - clk_core
     - Pass-through word and its valid, three cycles later
   * - axi_awaddr, axi_awprot, axi_awvalid
     - in
     - 16, 3, 1
     - clk_cfg
     - Write address channel
   * - axi_awready
     - out
     - 1
     - clk_cfg
     -
   * - axi_wdata, axi_wstrb, axi_wvalid
     - in
     - 32, 4, 1
     - clk_cfg
     - Write data channel
   * - axi_wready
     - out
     - 1
     - clk_cfg
     -
   * - axi_bresp, axi_bvalid
     - out
     - 2, 1
     - clk_cfg
     - Write response channel
   * - axi_bready
     - in
     - 1
     - clk_cfg
     -
   * - axi_araddr, axi_arprot, axi_arvalid
     - in
     - 16, 3, 1
     - clk_cfg
     - Read address channel
   * - axi_arready
     - out
     - 1
     - clk_cfg
     -
   * - axi_rdata, axi_rresp, axi_rvalid
     - out
     - 32, 2, 1
     - clk_cfg
     - Read data channel
   * - axi_rready
     - in
     - 1
     - clk_cfg
     -
   * - jtag_tms, jtag_tdi
     - in
     - 1 each
     - jtag_tck
     - Sampled on the rising edge of TCK
   * - jtag_tdo
     - out
     - 1
     - jtag_tck
     - Changes on the falling edge of TCK, driven 0 when not shifting
   * - scan_en, test_mode
     - in
     - 1 each
     - shift mode
     - Scan enable and test mode, 0 in normal operation
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - shift mode
     - Scan chain k on bit k

axi_awprot and axi_arprot are not decoded. The block has no TDO enable
output.

2 Sample path
=============

2.1 ADC input
-------------

A sample is taken at every rising clk_core edge at which adc_valid is high.
adc_valid qualifies all 16 tracks together. A cycle with adc_valid low
becomes a bubble slot on every track. Samples are accepted in every cycle,
with no back-pressure.

2.2 Detector output
-------------------

A sample taken at edge k appears on det_data after edge k+6, and every cycle
carries exactly one slot per track, so the order of samples and bubbles is
kept. The values follow the track arithmetic of the Ajka-AGC Specification,
section 3. Table 2 gives the coding of a slot.

.. list-table:: Table 2. det_data slot coding
   :header-rows: 1
   :widths: 20 16 64

   * - Slot
     - decision[1:0]
     - sample[9:0] and dropout
   * - Decision 0
     - 2'b00
     - z[15:6], dropout flag of the sample
   * - Decision +1
     - 2'b01
     - z[15:6], dropout flag of the sample
   * - Decision -1
     - 2'b11
     - z[15:6], dropout flag of the sample
   * - Bubble
     - 2'b10
     - 10'b0, dropout flag of the last valid slot of the track

During a core reset, and after it until the first sample reaches the output,
every slot is the bubble value {1'b0, 2'b10, 10'b0}.

2.3 Pass-through
----------------

A word present on pt_in_data with pt_in_valid high in cycle n is on
pt_out_data with pt_out_valid high in cycle n+3. Every valid word appears
exactly once and in order, and gaps in pt_in_valid pass through unchanged.
pt_out_data carries meaning only while pt_out_valid is high. The data
registers are not reset.

3 AXI4-Lite
===========

3.1 Transactions
----------------

The slave runs on clk_cfg with a 16-bit byte address and 32-bit little-endian
data. Registers are word addressed, and address bits [1:0] are ignored. The
slave serves one transaction at a time. A write is taken only when
axi_awvalid and axi_wvalid are both high. axi_awready and axi_wready then
rise together one clk_cfg cycle after both valids are first seen, and stay
high for one cycle. axi_arready rises one cycle after axi_arvalid is first
seen, also for one cycle. A response is held until axi_bready or axi_rready.
On writable registers, axi_wstrb selects the bytes written, and a write with
no strobe set changes nothing.

Table 3 gives the response timing, counted in clk_cfg cycles from the cycle
of the address handshake as cycle 0.

.. list-table:: Table 3. Response timing
   :header-rows: 1
   :widths: 50 50

   * - Access
     - First cycle with the response valid
   * - Write, any address
     - 2 (axi_bvalid)
   * - Read of a global register, a capture register (CAP_CTRL, CAP_SEL,
       CAP_STATUS), a settings register, or an unmapped address
     - 2 (axi_rvalid)
   * - Read of a loop-state register or the capture memory
     - 4 (axi_rvalid)
   * - Read of a core resource refused at decode (core in reset, capture
       busy or BIST holding)
     - 2 (axi_rvalid)

When a read and a write are both waiting as the slave becomes free, the read
is served first, whichever arrived first, and the write is served next,
ahead of any later read. Table 4 gives the responses.

.. list-table:: Table 4. Responses
   :header-rows: 1
   :widths: 14 10 76

   * - Response
     - Code
     - Returned for
   * - OKAY
     - 2'b00
     - Every mapped access not listed below, including a write to a
       read-only register, which is ignored
   * - SLVERR
     - 2'b10
     - A capture memory read while the capture is busy or while BIST holds
       the tracks, and an access to a core resource while the core is in
       reset (section 8.1), with read data 0
   * - DECERR
     - 2'b11
     - An address outside the map, with read data 0

The core resources are the loop-state readback registers, CAP_CTRL,
CAP_STATUS and the capture memory. A loop-state or capture memory read is
checked again at every clk_cfg edge until its response. A core reset seen at
any of these edges gives SLVERR, and for a capture memory read so does a
BIST hold.

3.2 Register map
----------------

Table 5 lists the registers. Track t is 0 to 15, and every address not listed
is unmapped. Reserved bits read 0 and ignore writes.

.. list-table:: Table 5. Register map
   :header-rows: 1
   :widths: 22 18 10 18 32

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x41474301
     - Block identifier
   * - 0x0004
     - CONFIG
     - RO
     - 0x00000244
     - Structure
   * - 0x0008
     - STATUS
     - RO
     - 0x00000000
     - Global status
   * - 0x0010
     - CAP_CTRL
     - RW
     - 0x00000000
     - Capture start and trigger
   * - 0x0014
     - CAP_SEL
     - RW
     - 0x00003210
     - Capture lane select
   * - 0x0018
     - CAP_STATUS
     - RO
     - 0x00000000
     - Capture status
   * - 0x0100 + 0x10*t
     - TRK_CTRL(t)
     - RW
     - 0x00048467
     - Loop enables and step sizes
   * - 0x0104 + 0x10*t
     - TRK_GAIN(t)
     - RW
     - 0x00000400
     - Initial gain and coefficient
   * - 0x0108 + 0x10*t
     - TRK_LEVEL(t)
     - RW
     - 0x08001000
     - Amplitude and slicer threshold
   * - 0x010C + 0x10*t
     - TRK_TA(t)
     - RW
     - 0x0010047F
     - Thermal asperity settings
   * - 0x0200 + 0x10*t
     - LS_GAIN(t)
     - RO
     - live
     - Gain and coefficient
   * - 0x0204 + 0x10*t
     - LS_SUM(t)
     - RO
     - live
     - Running sum
   * - 0x0208 + 0x10*t
     - LS_TA(t)
     - RO
     - live
     - Detector and window state
   * - 0x020C + 0x10*t
     - LS_ERR(t)
     - RO
     - live
     - Last error and corrected sample
   * - 0x1000 to 0x17FF
     - CAP_RAW
     - RO
     - none
     - Captured raw samples
   * - 0x1800 to 0x1FFF
     - CAP_DET
     - RO
     - none
     - Captured det_data slots

3.3 Global registers
--------------------

Table 6 gives the fields of ID and CONFIG.

.. list-table:: Table 6. ID and CONFIG
   :header-rows: 1
   :widths: 16 12 20 52

   * - Register
     - Bits
     - Value
     - Field
   * - ID
     - [31:0]
     - 0x41474301
     - Block identifier
   * - CONFIG
     - [3:0]
     - 4
     - Tracks per partition
   * - CONFIG
     - [7:4]
     - 4
     - Partitions
   * - CONFIG
     - [11:8]
     - 2
     - LMS_ENGINES
   * - CONFIG
     - [31:12]
     - 0
     - Reserved

Table 7 gives the fields of STATUS. Bit 0 is the core's rst_n, inverted, as
seen at clk_cfg edges, and is 0 when the core is out of reset.

.. list-table:: Table 7. STATUS
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Field
   * - [0]
     - Core in reset
   * - [1]
     - BIST holding the tracks (bist_hold)
   * - [2]
     - Capture busy, as CAP_STATUS[0]
   * - [3]
     - Capture done, as CAP_STATUS[1]
   * - [31:4]
     - Reserved

3.4 Track settings
------------------

Table 8 gives the fields of the four settings registers of track t. Every
field is read-write. The arithmetic that uses them is given in the Ajka-AGC
Specification, section 3.

.. list-table:: Table 8. Track settings
   :header-rows: 1
   :widths: 16 12 18 12 42

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - TRK_CTRL
     - [0]
     - gain_adapt_en
     - 1
     - Gain adaptation on. At 0, g follows gain_init.
   * - TRK_CTRL
     - [1]
     - lms_en
     - 1
     - Coefficient adaptation on. At 0, c follows coef_init.
   * - TRK_CTRL
     - [2]
     - baseline_en
     - 1
     - Baseline subtraction on. At 0, b is 0.
   * - TRK_CTRL
     - [3]
     - ta_en
     - 0
     - Thermal asperity detector on
   * - TRK_CTRL
     - [7:4]
     - mu_g
     - 6
     - Gain step shift
   * - TRK_CTRL
     - [11:8]
     - mu_c
     - 4
     - Coefficient step shift, added to 10
   * - TRK_CTRL
     - [15:12]
     - k_norm
     - 8
     - Baseline shift
   * - TRK_CTRL
     - [19:16]
     - k_fast
     - 4
     - Baseline shift of a frozen sample
   * - TRK_CTRL
     - [31:20]
     - reserved
     - 0
     -
   * - TRK_GAIN
     - [11:0]
     - gain_init
     - 0x400
     - Initial gain, U2.10 (1.0)
   * - TRK_GAIN
     - [27:16]
     - coef_init
     - 0
     - Initial coefficient, signed
   * - TRK_GAIN
     - [15:12], [31:28]
     - reserved
     - 0
     -
   * - TRK_LEVEL
     - [14:0]
     - A
     - 0x1000
     - Target amplitude in z units (64.0)
   * - TRK_LEVEL
     - [30:16]
     - T
     - 0x0800
     - Slicer threshold in z units (32.0)
   * - TRK_LEVEL
     - [15], [31]
     - reserved
     - 0
     -
   * - TRK_TA
     - [7:0]
     - ta_level
     - 0x7F
     - Abnormal when the sample's magnitude is at least this
   * - TRK_TA
     - [15:8]
     - ta_enter_len
     - 4
     - Abnormal samples that enter DROPOUT
   * - TRK_TA
     - [23:16]
     - ta_release_len
     - 16
     - Normal samples that return to TRACK
   * - TRK_TA
     - [31:24]
     - reserved
     - 0
     -

3.5 Loop-state readback
-----------------------

Table 9 gives the fields of the readback registers of track t. The register
file sets the partition's ls_sel to the track and item at the address
handshake and samples the registered ls_data 3 clk_cfg cycles later. The
value is a snapshot of a running loop, and two items read in separate
transactions can belong to different samples. After a core reset LS_ERR reads
0 until the next valid sample of the track reaches the output.

.. list-table:: Table 9. Loop-state readback
   :header-rows: 1
   :widths: 16 12 72

   * - Register
     - Bits
     - Field
   * - LS_GAIN
     - [11:0], [27:16]
     - g, c (signed). Other bits 0.
   * - LS_SUM
     - [31:0]
     - S, sign-extended
   * - LS_TA
     - [1:0]
     - Detector state, TRACK 0, DROPOUT 1, RECOVER 2
   * - LS_TA
     - [15:8]
     - Detector counter cnt
   * - LS_TA
     - [23:16]
     - Window pointer
   * - LS_TA
     - [24]
     - Fill complete (256 valid samples since the last core reset or BIST)
   * - LS_ERR
     - [15:0], [31:16]
     - e and z of the last valid sample

4 Capture
=========

The capture unit records 256 consecutive clk_core cycles of four lanes. Lane
l records the track named in CAP_SEL[4l+3:4l]. Writing 1 to CAP_CTRL[0]
(START) arms a capture, with CAP_CTRL[1] as written in the same access. The
capture unit sees START from the clk_cfg edge at which axi_bvalid of that
write rises. With CAP_CTRL[1] at 0, word 0 holds the lanes of the first
clk_core cycle in which START is seen. With CAP_CTRL[1] at 1, word 0 holds
the lanes of the cycle after the first det_data slot in which the dropout
flag of a selected lane's track shows 1 after having been 0. The first slot
compared is that of the first cycle in which START is seen, against the slot
of the cycle before. Each later cycle writes one word, bubble slots included,
as they appear on det_data. After word 255, done is set, busy is cleared and
the word address wraps to 0.

The capture unit registers CAP_SEL again on clk_core. A written value selects
the lanes from the first clk_core edge after the clk_cfg edge at which
axi_bvalid of the write rises, and the lanes of the clk_core cycle that begins
at that clk_cfg edge still follow the previous value. A capture started by a
later write therefore records the new lanes from word 0. Table 10 gives the
fields of the capture registers.

.. list-table:: Table 10. Capture registers
   :header-rows: 1
   :widths: 16 12 14 58

   * - Register
     - Bits
     - Access
     - Field
   * - CAP_CTRL
     - [0]
     - W
     - START, write 1 to arm, reads 0. Clears CAP_STATUS[2] and [1].
   * - CAP_CTRL
     - [1]
     - RW
     - Trigger on dropout (0 starts at once)
   * - CAP_CTRL
     - [31:2]
     - RO
     - Reserved, 0
   * - CAP_SEL
     - [15:0]
     - RW
     - Track of lane 0 in [3:0], lane 1 in [7:4], lane 2 in [11:8], lane 3
       in [15:12]
   * - CAP_SEL
     - [31:16]
     - RO
     - Reserved, 0
   * - CAP_STATUS
     - [0]
     - RO
     - Busy, armed or writing
   * - CAP_STATUS
     - [1]
     - RO
     - Done
   * - CAP_STATUS
     - [2]
     - RO
     - Cleared by BIST, set by every BIST hold, aborted runs included
   * - CAP_STATUS
     - [15:8]
     - RO
     - Next word address
   * - CAP_STATUS
     - [7:3], [31:16]
     - RO
     - Reserved, 0

Table 11 gives the layout of the capture memory. Word w is 0 to 255. A lane is
16 bits, with the lower lane in bits [15:0].

.. list-table:: Table 11. Capture memory
   :header-rows: 1
   :widths: 22 18 60

   * - Address
     - Lanes
     - Lane contents
   * - 0x1000 + 8w
     - 1 and 0
     - Raw sample of the lane's track, sign-extended, 0 in a bubble slot
   * - 0x1004 + 8w
     - 3 and 2
     - As above
   * - 0x1800 + 8w
     - 1 and 0
     - {3'b000, det_data slot of the lane's track}
   * - 0x1804 + 8w
     - 3 and 2
     - As above

5 TAP and memory BIST
=====================

5.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
4'b0001. The instruction changes on the falling edge of TCK in Update-IR,
and returns to IDCODE on the falling edge in Test-Logic-Reset. Table 12 lists
the instructions and their data registers.

.. list-table:: Table 12. TAP instructions
   :header-rows: 1
   :widths: 18 12 10 60

   * - Instruction
     - Code
     - DR bits
     - Data register
   * - IDCODE
     - 4'b0001
     - 32
     - 0x0A6C0001 (parameter IDCODE_VALUE). Selected after reset.
   * - MBIST_CTRL
     - 4'b1000
     - 1
     - Run bit. Capture-DR loads the current run bit. The run bit, the
       register's parallel output, takes the shifted value on the falling
       edge of TCK in Update-DR, so a run starts while TCK stops low there.
   * - MBIST_STATUS
     - 4'b1001
     - 20
     - Captured at Capture-DR, fields in Table 13
   * - BYPASS
     - 4'b1111 and every other code
     - 1
     - Bypass register

Table 13 gives the fields of MBIST_STATUS. Fail flag 4p+i belongs to the
window SRAM of partition p, local track i. Flag 16 belongs to the raw capture
SRAM and flag 17 to the det_data capture SRAM.

.. list-table:: Table 13. MBIST_STATUS
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [0]
     - Done, synchronized to jtag_tck
   * - [1]
     - Run bit
   * - [19:2]
     - fail[17:0], 1 for a failing macro

5.2 Running a BIST
------------------

The run bit and done form a four-phase level handshake with the core. A run
is made as follows:

1. Load MBIST_CTRL and update the run bit to 1. The TAP's fail register is
   cleared at the falling edge at which the run bit goes from 0 to 1.
2. Capture MBIST_STATUS until done reads 1. The run takes under 5,200
   clk_core cycles (37.8 us) plus the synchronizers. The TAP loads the 18
   fail flags into its own register when the synchronized done rises, and a
   capture that reads done = 1 also reads the flags of that run.
3. Update the run bit to 0. Done falls after the core has seen the run bit
   fall.

A run starts only on a rise of the run bit seen by the core after a low. The
run bit must stay low for at least 16 TCK cycles before it is raised again.
The run bit has no minimum high time. A run bit high for less than one
clk_core period may or may not start a run (order free), and a run so
started ends as an aborted run. While a run holds the tracks, STATUS[1]
is 1. The effects of a run on the tracks and the capture are given in
section 7.

Only jtag_trst_n clears the run bit. Test-Logic-Reset reached with TMS high
selects IDCODE but leaves the run bit and the fail register alone, so a
running BIST goes on.

6 Scan
======

In shift mode (test_mode and scan_en at 1) every clock port runs at 50 ns,
the reset pins are held high, and scan_in[k] to scan_out[k] is chain k. In
normal operation test_mode and scan_en must be 0.

7 Conflicts and ordering
========================

Table 14 gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, either outcome is correct and the
testbench must accept both.

.. list-table:: Table 14. Conflicts and ordering
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - AXI read and write both waiting when the slave is free
     - The read is served first, whichever arrived first, and returns the
       value before the write. The write is served next, ahead of any later
       read.
   * - AXI read accepted after a write response, same register
     - Returns the written value.
   * - Track setting written while the track runs
     - Takes effect within 4 clk_core cycles after the clk_cfg edge at which
       axi_bvalid rises. Samples in flight may see either value (order
       free). Each pipeline stage switches at its own edge in that window,
       so one sample can see the new value of one field and the old value of
       another.
   * - CAP_SEL written while the capture is busy
     - Words that hold the lanes of the cycle that begins at the clk_cfg edge
       at which axi_bvalid rises, or of an earlier cycle, follow the previous
       selection, and later words follow the new one (section 4). An armed
       capture compares each lane's dropout flag across the change, so it
       triggers when a lane's new track shows the flag at 1 and its previous
       track showed 0.
   * - Capture memory read while the capture is busy
     - SLVERR. Busy is judged in the clk_core cycle that ends at the clk_cfg
       edge after the address handshake.
   * - START written while the capture is busy
     - Ignored. The capture is busy up to the clk_core cycle after the one
       that word 255 holds.
   * - START written while BIST holds the tracks (STATUS[1] = 1)
     - Ignored. A START first seen in the clk_core cycle in which bist_hold
       rises or falls may be armed or ignored (order free).
   * - Capture trigger armed while the dropout flag is already set
     - Writing waits for the next rise.
   * - Samples presented while BIST holds the tracks
     - Dropped. The tracks see bubbles from the first to the last
       macro-idle cycle of the run, and det_data carries bubble slots.
   * - Tracks at the end of BIST
     - S, window pointers and fill flags are cleared, and the window restarts
       empty (Ajka-AGC Specification, section 9.2). Every sample taken after
       the hold counts in the new window. g, c, the detector state and the
       held dropout flag keep their values.
   * - Capture at the start of BIST
     - Busy, done and the word address are cleared and CAP_STATUS[2] is set,
       whether or not a capture was present. The capture memory content is
       lost.
   * - Capture memory read during BIST
     - SLVERR
   * - Loop-state readback or settings access during BIST
     - Served as usual
   * - Run bit updated to 1 while a run is in progress or done is high
     - No effect
   * - Run bit updated to 0 during a run
     - The run stops through idle cycles, the tracks are released and done
       is not set. The fail flags carry no meaning. A run bit that falls in
       the last cycles of a run may instead let the run complete, with done
       rising and falling again once the core sees the fall (order free).
   * - Run bit raised again sooner than section 5.2 allows
     - A new run may or may not start (order free).
   * - MBIST_STATUS captured in the TCK cycle in which done rises
     - Done reads 0, or done reads 1 with the flags of the run (order
       free).
   * - Core-resource access whose handshake meets the edge at which STATUS[0]
       changes
     - OKAY or SLVERR (order free)

8 Behaviour during resets
=========================

Edge 1 is the first rising edge of the domain's clock that samples a change of
the reset pin. For rst_core_n and rst_cfg_n the domain is in reset from just
after edge 3 of the assertion to edge 3 of the release, and its ports accept
transfers from edge 4 of the release on. jtag_trst_n acts at once on
assertion and releases after edge 2. The minimum length of each reset is
derived in the Ajka-AGC Specification, section 4.3.

8.1 Core reset
--------------

Table 15 gives the behaviour during rst_core_n alone.

.. list-table:: Table 15. During rst_core_n
   :header-rows: 1
   :widths: 30 70

   * - Port or resource
     - Behaviour
   * - adc_data, adc_valid
     - Ignored. The first sample taken is the one at edge 4 of the release.
   * - det_data
     - Bubble value {1'b0, 2'b10, 10'b0} in every cycle from just after
       edge 3 of the assertion until the first sample taken after the
       release arrives. Slots before that edge follow normal operation.
   * - cap_raw of each agc_quad
     - 0
   * - pt_in_data, pt_in_valid
     - Ignored. Words in the pass-through stages are lost.
   * - pt_out_valid
     - Low
   * - Tracks and LMS
     - g 0x400, c 0, S, pointers and fill flags 0, detector in TRACK,
       held dropout flags 0, LS_ERR 0, no request pending
   * - Capture
     - Busy, done, CAP_STATUS[2] and the word address cleared. The memory
       content is kept. The lanes follow 0x3210 from just after edge 3 of
       the assertion and CAP_SEL again from edge 4 of the release.
   * - AXI to core resources
     - SLVERR for every access accepted while STATUS[0] is 1
   * - AXI to other registers
     - Served as usual. Settings keep their values.
   * - TAP
     - Runs. The TAP sees done low. A run in progress stops without done,
       and a new run needs the run bit to fall and rise after the release.
   * - MBIST fail flags
     - Kept. The flags take no reset and hold the result of the last run
       until the next run starts, and the TAP's fail register keeps what it
       has loaded.

8.2 Configuration reset
-----------------------

Table 16 gives the behaviour during rst_cfg_n alone.

.. list-table:: Table 16. During rst_cfg_n
   :header-rows: 1
   :widths: 30 70

   * - Port or resource
     - Behaviour
   * - axi_awready, axi_wready, axi_arready
     - Low. The first transfer accepted is the one at edge 4 of the release.
   * - axi_bvalid, axi_rvalid
     - Low. A transaction in progress is dropped without a response.
   * - Registers and settings banks
     - Reset values. The tracks use the default settings from edge 3 of the
       assertion, and samples in flight may see either value.
   * - Tracks, det_data, pass-through
     - Run on. Loop state is kept.
   * - Capture
     - Runs on. CAP_SEL returns to 0x3210 at edge 3 of the assertion, and
       the lanes follow it from the next clk_core edge, as after a write
       (section 4).
   * - TAP and BIST
     - Unaffected

8.3 TAP reset
-------------

Table 17 gives the behaviour during jtag_trst_n alone.

.. list-table:: Table 17. During jtag_trst_n
   :header-rows: 1
   :widths: 30 70

   * - Port or resource
     - Behaviour
   * - TAP controller
     - Test-Logic-Reset with IDCODE selected, also with TCK stopped
   * - jtag_tdo
     - 0
   * - jtag_tms, jtag_tdi
     - Ignored. TMS is sampled from the third TCK edge after the release.
   * - Run bit and fail register
     - Cleared. A run in progress stops through idle cycles without done.
       No other reset clears them, Test-Logic-Reset reached through TMS
       included.
   * - Core and configuration logic
     - Unaffected

8.4 Resets together
-------------------

The resets may be asserted and released in any order. If rst_cfg_n is
released first, core-resource accesses return SLVERR until STATUS[0] reads 0.
If rst_core_n is released first, the tracks run with the default settings
until the register file leaves reset.
