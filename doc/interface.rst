Valleybrook-BF interface
========================

This is what the slice shows at its ports and registers. It is complete enough to
verify from. The behaviour behind it (formats, the loops, the schedule) is in the
specification, under the headings named here. It describes release 1.5.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - 1.2288 GHz
   * - ``axil_clk``
     - in
     - 1
     -
     - north
     - clk/2, rising edges on every other rising edge of ``clk``. At the pins it may
       lead or lag ``clk`` by up to 15 ps at SS and at FF, because the top makes it
       with a divider.
   * - ``rst_n``
     - in
     - 1
     - asynchronous assert
     - north
     - reset of the ``clk`` domain, active low, at least four ``clk`` cycles
   * - ``axil_rst_n``
     - in
     - 1
     - asynchronous assert
     - north
     - reset of the ``axil_clk`` domain, active low, at least four ``axil_clk`` cycles
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - sample valid (no TREADY)
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - west
     - I in bits 15:0, Q in bits 31:16
   * - ``s_axis_tuser``
     - in
     - 3
     - clk
     - west
     - antenna index
   * - ``sym_strobe``
     - in
     - 1
     - clk
     - north
     - symbol start, in phase 0
   * - ``sym_pilot``
     - in
     - 1
     - clk
     - north
     - the symbol carries the pilot, read with the strobe
   * - ``sym_set``
     - in
     - 5
     - clk
     - north
     - weight set of the symbol, read with the strobe
   * - ``cas_in_valid``
     - in
     - 1
     - clk
     - west
     - upstream partial sum valid
   * - ``cas_in_beam``
     - in
     - 3
     - clk
     - west
     - beam of the upstream partial sum
   * - ``cas_in_i``, ``cas_in_q``
     - in
     - 26 each
     - clk
     - west
     - upstream partial sum
   * - ``cas_out_valid``
     - out
     - 1
     - clk
     - east
     - partial sum valid
   * - ``cas_out_beam``
     - out
     - 3
     - clk
     - east
     - beam
   * - ``cas_out_i``, ``cas_out_q``
     - out
     - 26 each
     - clk
     - east
     - partial sum including this slice
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 13
     - axil_clk
     - north
     - write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``
     - in, out, in
     - 1, 1, 32
     - axil_clk
     - north
     - write data, always a whole word (no WSTRB)
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - axil_clk
     - north
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 13
     - axil_clk
     - north
     - read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axil_clk
     - north
     - read data and response
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - south
     - 0 in ``func`` mode, 1 in ``shift`` mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - own chain's clock
     - south
     - one bit a chain, chains 0 to 14 on ``clk`` and chain 15 on ``axil_clk``

AXI4-Lite has no AWPROT, ARPROT or WSTRB. Every write is a whole 32-bit word.
Address bits 1:0 are ignored.

Register map
------------

Addresses are byte addresses on ``s_axil_awaddr`` and ``s_axil_araddr``. Registers
below 0x100 are in the ``axil_clk`` domain and are reset by ``axil_rst_n``. Those from
0x100 and the weight banks are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Default
     - Description
   * - 0x000
     - ``IDENT``
     - RO
     - 31:16 0x5642, 15:8 revision 0x01, 7:0 ``ANTENNAS``
     - 0x5642_0108
     - identity
   * - 0x004
     - ``CONTROL``
     - RW
     - 0 ``COMBINE_EN``, 15:8 ``LOOP_EN`` (one bit an antenna)
     - 0
     - combiner and loop enables
   * - 0x008
     - ``LOOP_GAIN``
     - RW
     - 3:0 ``KP_SHIFT``, 11:8 ``KI_SHIFT``
     - 0x0000_0802
     - loop gains as shifts
   * - 0x00C
     - ``PILOT``
     - RW
     - 7:0 ``WINDOW_M1`` (window length minus 1), 31:16 ``PILOT_SEED``
     - 0xACE1_003F
     - pilot window and seed
   * - 0x010
     - ``CASCADE``
     - RW
     - 4:0 ``CASCADE_LAG``
     - 0
     - cycles of lag of this slice
   * - 0x014
     - ``SKEW_LO``
     - RW
     - 8 bits an antenna, antenna 0 in 7:0 to antenna 3 in 31:24
     - 0
     - skews of antennas 0 to 3
   * - 0x018
     - ``SKEW_HI``
     - RW
     - antenna 4 in 7:0 to antenna 7 in 31:24
     - 0
     - skews of antennas 4 to 7
   * - 0x100
     - ``STATUS``
     - W1C, RO
     - sticky: 0 ``TUSER_RANGE``, 1 ``ANTENNA_MISSING``, 2 ``ANTENNA_REPEATED``,
       3 ``STROBE_ERROR``, 4 ``CASCADE_ERROR``, 5 ``WINDOW_OVERRUN``,
       23:16 ``CASCADE_SAT`` (bit 16 + b for beam b); read only: 8 ``ALIGNED``,
       9 ``HOLD``
     - 0
     - errors and state
   * - 0x140 + 4a
     - ``NCO_FREQ``\ a
     - RO
     - 23:0 ``freq[a]``, sign-extended to 32 bits
     - 0
     - NCO frequency of antenna a, a = 0 to ``ANTENNAS`` - 1. The addresses of absent
       antennas are unlisted.
   * - 0x1000 to 0x1FFF
     - weights
     - RW
     - see `Weight access`_
     - unknown
     - both weight banks

Unused bits read as 0 and are ignored on writes. ``HOLD`` is 1 from the aligning strobe
until period 258 begins, and 0 while the slice is unaligned. ``ALIGNED`` is 1 once the
period counter is aligned. A status event shows in a ``STATUS`` read whose AR handshake
comes 32 or more ``clk`` cycles after the event. A read of ``NCO_FREQ``\ a returns
``freq[a]`` of a cycle between its AR handshake and RVALID. ``LOOP_EN`` bits and skews of
antennas at or above ``ANTENNAS`` are stored and read back, and unused.
The window length may be 1 to 256. The specification plans for 64 to 256.

Writing a 1 to a sticky bit clears it. An event in the same cycle as the clear sets it
again, so the bit reads 1.

Bit 16 + b of ``CASCADE_SAT`` is set when a valid beat of beam b leaves on ``cas_out``
with its I or its Q clamped to 26 bits. The clamp rule is given in the specification
under Cascade and output schedule. For example, a beat of beam 3 whose sum has an I of
2^25 leaves with I = 2^25 - 1 and sets bit 19, and a write of 0x0008_0000 clears it.

Weight access
-------------

Address bit 11 selects the bank, bits 10:3 the word {set, beam} and bit 2 the half
(0 for bits 31:0 of the 64-bit word, 1 for bits 63:32). A write to a low half only
loads a staging register in the front end. A write to a high half writes the whole
word, the staged low half with the new high half, to the word that it addresses. A
read returns the addressed half of the stored word, and a read after a write's response
returns the new word. A low-half write is handled as a ``clk``-domain access, so while
the ``clk`` domain is in reset it is answered with SLVERR and does not load the staging
register. The staging register is cleared by
``axil_rst_n``.

Responses
---------

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - read or write of a listed register or a weight
     - OKAY
   * - read of an unlisted address
     - SLVERR, data 0
   * - write to an unlisted address or a read-only register
     - SLVERR, nothing changes
   * - access to a ``clk``-domain target that was accepted before that domain entered reset
     - SLVERR, data 0, and a write may or may not have taken effect
   * - access to a register below 0x100 while the ``clk`` domain is in reset
     - OKAY, if it was accepted before the front end saw that reset

Handshakes
----------

The front end serves one access at a time. It takes a write when AWVALID and WVALID are
both high, raising AWREADY and WREADY together for one cycle. It takes a read when
ARVALID is high. When a write and a read are both presented to an idle front end in the
same cycle, the write is taken first. BVALID and RVALID stay high until BREADY and
RREADY. The next access is taken in the cycle after the response handshake at the
earliest.

AWREADY and ARREADY are low while ``axil_rst_n`` holds the front end in reset, and for
at most six ``axil_clk`` cycles after its release. They are also low while the ``clk``
domain is in reset, from the moment the front end sees it until that domain has left
reset. An access presented in the first cycle after either reset ends waits for AWREADY
or ARREADY. It is never lost, and its response is OKAY.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write and a read of one address
     - The front end serves one access at a time, in the order in which it takes them.
       Presented together to an idle front end, the write is taken first and the read
       returns the written value. A read taken before the write (ARVALID up while
       WVALID is still low, for example) returns the old value. A read taken after a
       write's response returns the new value, for every target.
   * - two low-half weight writes before a high-half write
     - The staging register holds the last low half written, whatever its address,
       and the next high-half write to any word takes it. After ``axil_rst_n`` the
       staged low half is 0.
   * - a weight write to a word of the set in use, and the combiner's reads
     - The write uses one of the two free slots of the period and never delays a beam.
       Every beat uses the whole old word or the whole new word. Beats that leave before
       the write's AW/W handshake use the old word. Beats that leave 16 +
       ``CASCADE_LAG`` or more ``clk`` cycles after BVALID rises use the new word, with
       the lag on which they leave. For the beats in between the order is free.
   * - a weight read and the combiner's reads
     - The read uses a free slot and changes nothing.
   * - a register write and the copy taken at ``sym_strobe``
     - A write whose BVALID rose before the strobe's cycle is in the copy. A write whose
       AW/W handshake comes after the strobe's cycle is not. In between the order is
       free, and the copy holds the whole old or the whole new register.
   * - the loop update and the phase advance
     - The pending update is a register of its own. The NCO applies it to the first
       accepted sample of the antenna that arrives 30 or more cycles after the last
       pilot sample, and the advance of that sample uses the new frequency.
   * - a skew written in mid-symbol
     - The running symbol keeps its skews. The correlator takes the new skew at the
       next accepted strobe, and the alignment reads take it from that strobe's
       aligned time on. A write close to the strobe follows the register row above.
   * - a weight-set change
     - ``sym_set`` is read with each accepted strobe and applies from that strobe's
       aligned time on, at every cascade lag.
   * - a sticky status event and a W1C write of the same bit
     - The bit stays set.
   * - clearing ``COMBINE_EN`` or ``LOOP_EN``, or ``axil_rst_n``
     - The enable falls within 16 ``clk`` cycles of BVALID (or of the reset pin's fall).
       Each cascade beat in that time is either on the own schedule or passed through,
       never a mix. A loop update whose window ends in that time may or may not be
       applied.
   * - setting ``COMBINE_EN`` or ``LOOP_EN``
     - Takes effect at the next accepted strobe. For the combiner, from the beat presented
       in the cycle after that strobe.
   * - a ``CASCADE_LAG`` write
     - While the effective ``COMBINE_EN`` is 0 the schedule follows the register within
       two ``clk`` cycles of BVALID, and every own beat from the enabling strobe on
       carries the own sum of its aligned time and beam on that schedule. While it is 1
       the schedule moves to the new lag at the next accepted strobe. The beats of that
       period may leave a beam out or send one twice, and each still carries the own sum
       of the aligned time and beam with which it leaves. Later periods follow the new
       lag.
   * - ``rst_n`` alone, in traffic
     - The ``clk`` domain restarts: see the specification under Clocks and resets. The
       registers and the weights are kept. The own sum is zero until 258 periods after
       the first strobe that follows the reset, and the cascade passes through until
       that strobe.
   * - ``axil_rst_n`` alone, in traffic
     - The registers return to their defaults. The loops stop updating and the cascade
       input passes through within 16 ``clk`` cycles. Symbol copies already taken stay
       until the next strobe.

Error inputs
------------

The outcome of each break of the sample and strobe rules is listed in the specification
under Sample timing, and of each bad cascade beat under Cascade and output schedule.
Each sets its sticky bit in ``STATUS``.
