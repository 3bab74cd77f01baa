Valleybrook-BF specification
============================

Valleybrook-BF is one receive beam combiner slice of a 64T64R radio unit. It takes
the samples of eight antennas, removes each antenna's own phase and frequency drift
with a tracking loop locked to a known pilot, aligns the antennas in time and forms
eight beams from them. Each beam is added to the partial sum of the slice before it
and passed on, so a chain of eight slices forms the beams of all 64 antennas.

The block is one flat level, ``valleybrook``, closed on ASAP7 at 1.2288 GHz
(813.8 ps). The RTL is SystemVerilog. This document is the plan made exact. Where it
gives a number or a rule, the RTL, the reference model and the testbench follow it.
Ports and registers are listed in the interface specification. It describes release
1.5, whose RTL and model are those in ``rtl/`` and ``model/``.

Sizing
------

The sizing parameter is ``ANTENNAS``. It is 8 in the built design. The alignment
buffers number ``ANTENNAS/2`` and the combiner lanes ``ANTENNAS``. The two weight
banks, the angle detector, the loop filter and the reduction tree keep their size.

The plan estimated about 52,000 standard cells at eight antennas. The count from the
first synthesis and the choice of ``ANTENNAS`` are recorded under `Cell count`_.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 813.8 ps (1.2288 GHz)
     - sample path, loops, buffers, weight banks, combiner, cascade, status
   * - ``axil_clk``
     - 1627.6 ps (clk/2)
     - AXI4-Lite front end and the control registers

``axil_clk`` comes from the radio's clock generator on its own port. Its rising edge
falls on every other rising edge of ``clk``. The two clocks are timed together by STA,
so signals between them need no synchronizer. The tree of ``axil_clk`` is balanced to
the insertion delay of ``clk`` so that these crossings see little skew.

``rst_n`` belongs to ``clk`` and ``axil_rst_n`` to ``axil_clk``. Both are active low.
Each goes through its own ``reset_sync``: two flip-flops with an asynchronous clear,
followed by two plain flip-flops. Assertion and release therefore both reach the
logic on a clock edge, which keeps an asynchronous assertion away from the data inputs
of the registers that must keep their state. The domain's logic sees the reset two or
three cycles after the pin falls and leaves it four cycles after the pin rises.

All other registers use the synchronized reset synchronously, since no ASAP7 scan
flop has an asynchronous reset. Only control state is reset: valids, counters, state
machines, loop and NCO state, sticky status and the cascade output registers.
Datapath registers are not.

A reset of one domain alone:

- ``rst_n`` clears the ``clk`` domain: the period counter, NCO, loops, correlators,
  buffer pointers, status and the cascade output. The control registers and the
  weight banks keep their contents. Samples and cascade beats are dropped while the
  domain is in reset, and ``cas_out_valid`` is 0. The AXI4-Lite front end holds
  AWREADY and ARREADY low from the moment it sees the ``clk`` domain in reset until
  that domain has left it. An access to a ``clk``-domain target that was accepted
  before then is answered with SLVERR (see `Crossings between the clock domains`_).
- ``axil_rst_n`` returns the control registers to their defaults and the front end to
  idle. The defaults disable the loops and the combiner, so the cascade input then
  passes through unchanged. The ``clk`` domain keeps running.

Modes
-----

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both clocks
run at 10 ns and ``scan_en`` and ``test_mode`` are 1. Every register but those of the
reset synchronizers is a scan flop, stitched into 16 chains of at most 600 flops.
Chains are split by clock domain and every chain shifts on the clock of its own
domain. The ASAP7 scan flop has only an inverted output, so each chain inverts once
per flop. The clock gates take ``scan_en`` on their test enable.

Sample timing
-------------

A sample period is ten ``clk`` cycles, numbered 0 to 9 (the phase). ``sym_strobe`` is
high in phase 0 of a period. The period counter is free-running once aligned. The
first strobe after ``rst_n`` aligns it: the cycle in which the strobe is seen at the
port becomes phase 0 of period 0. Before that strobe the slice is unaligned.

A later strobe is accepted only if it falls in phase 0 and at least 258 periods after
the previously accepted strobe. Otherwise it is ignored entirely and sets
``STROBE_ERROR``. Real symbols are over 4,000 periods long, so the distance rule costs
nothing and bounds the queue of symbol settings on the read side of the buffers.

In every period each antenna's sample arrives exactly once, and each antenna keeps the
same phase (its slot) from one period to the next. The order of the antennas and the
two idle cycles may be anywhere in the period. The breaks of this rule and their
outcomes:

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - ``s_axis_tuser`` at or above ``ANTENNAS``
     - The sample is dropped and ``TUSER_RANGE`` is set. At ``ANTENNAS`` = 8 this
       cannot occur.
   * - A second sample of one antenna in a period
     - The later sample is dropped and ``ANTENNA_REPEATED`` is set.
   * - No sample of an antenna in a period
     - ``ANTENNA_MISSING`` is set at the end of that period. The buffer stores zero (I = Q = 0) for that antenna
       and period, the NCO does not advance, and the correlator takes no term.
   * - An antenna that changes its slot
     - No status bit. The sample is processed normally. Only the loop update timing
       can move (see `Loop update`_).
   * - ``sym_strobe`` off phase 0, or under 258 periods after the last accepted one
     - The strobe is ignored and ``STROBE_ERROR`` is set.
   * - Samples before the first strobe after ``rst_n``
     - Dropped, whatever their TUSER. No status bit.

A sample is accepted when the ``clk`` domain is out of reset, the slice is aligned,
``s_axis_tvalid`` is 1, the antenna index is in range and the antenna has not yet been
accepted in that period. A sample presented in the strobe's own cycle belongs to
period 0 and is accepted.

Symbol settings
---------------

At each accepted strobe the ``clk`` domain takes a copy of the registers that it uses
per symbol: the eight skews, the window length, the pilot seed, the two loop gains,
``LOOP_EN``, ``COMBINE_EN`` and ``CASCADE_LAG``. It also takes ``sym_pilot`` and
``sym_set`` from the port. A register write between strobes therefore never changes a
running window or a symbol in flight.

A strobe accepted in period P starts symbol P. Its settings are used in two places,
at two times:

- The pilot correlator arms its windows at once (see `Pilot correlator`_).
- The alignment read side and the combiner use the skews and the weight set from
  aligned time P on (see `Alignment`_). Every beat of aligned time tau uses the
  settings of the symbol that contains tau, whatever the cascade lag.

Clearing ``LOOP_EN`` or ``COMBINE_EN`` takes effect without waiting for a strobe. The
effective enable of a loop, and of the combiner, is the copy taken at the last strobe
AND the live register bit, and a cleared bit clears the copy as well. Setting a bit
therefore takes effect at the next accepted strobe, even when it was cleared and set
again between two strobes.

Number formats and rounding
---------------------------

All samples, weights and sums are two's complement. A complex value has an I and a
Q part of the same format.

Every requantization of a delivered value rounds half to even and then saturates.
For a right shift by s bits, ``rne(x, s)`` is x / 2^s rounded to the nearest
integer, ties to the even integer. ``sat_n(x)`` clamps x to the range of an n-bit
signed number. Example: ``rne(24, 4)`` is 2 (1.5 rounds to 2) and ``rne(40, 4)`` is
2 (2.5 rounds to 2). ``sat_16(40000)`` is 32767.

Phases and angles wrap. The NCO phase, the phase step and the detector's angle are
taken modulo their range, with no saturation. The shifts inside the CORDIC
micro-rotations are arithmetic shifts that truncate, as in any CORDIC. They are part
of the detector's definition below, not a requantization of a delivered value.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input sample
     - 16-bit I and Q (I in ``s_axis_tdata[15:0]``, Q in ``[31:16]``)
   * - NCO phase
     - 24-bit unsigned, one turn = 2^24
   * - NCO frequency
     - 24-bit signed, turns per sample x 2^24
   * - Loop integrator
     - 32-bit signed, turns per sample x 2^32
   * - Derotated sample
     - 16-bit I and Q
   * - Correlator sum
     - 26-bit I and Q
   * - Detector angle
     - 16-bit signed, half a turn = 2^15
   * - Aligned sample
     - 12-bit I and Q
   * - Weight
     - 8-bit I and Q
   * - Lane product
     - 20-bit I and Q
   * - Own sum
     - 23-bit I and Q
   * - Cascade sum
     - 26-bit I and Q

NCO and derotator
-----------------

Each antenna a has a phase ``phase[a]`` and a frequency ``freq[a]``, both 0 after
``rst_n``. For each accepted sample x of antenna a, the NCO gives the phase ``theta``
used for that sample and then advances:

- normally ``theta = phase[a]``, then ``phase[a] = theta + freq[a]``;
- when a pending loop update (``dphase``, ``freq_new``) applies to the sample,
  ``theta = phase[a] + dphase``, then ``phase[a] = theta + freq_new`` and
  ``freq[a] = freq_new``.

The sine and cosine come from a quarter-wave table of 256 entries,
``S[k] = round(32767 x sin(pi/2 x (k + 0.5)/256))`` for k = 0 to 255 (S[0] = 101,
S[255] = 32767). The table is sampled at the centres of its bins, so taking the top
ten bits of the phase picks the nearest entry with no rounding. With
``q = theta[23:22]`` and ``k = theta[21:14]``:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - S[k]
     - S[255-k]
   * - 1
     - S[255-k]
     - -S[k]
   * - 2
     - -S[k]
     - -S[255-k]
   * - 3
     - -S[255-k]
     - S[k]

The derotated sample is x multiplied by exp(-j theta):

- ``yI = sat_16(rne(xI*cos + xQ*sin, 15))``
- ``yQ = sat_16(rne(xQ*cos - xI*sin, 15))``

The products and their sum are exact (33 bits hold them).

Pilot correlator
----------------

The pilot is a QPSK sequence from a 16-bit Galois LFSR. From state s the symbol is
``pI = s[0] ? -1 : +1`` and ``pQ = s[1] ? -1 : +1``, and the next state is
``(s >> 1) ^ (s[0] ? 0xB400 : 0)``. Every antenna receives the same pilot, each late
by its own skew. A seed of 0 keeps the state at 0, so the pilot is then 1 + j
throughout.

When a strobe with ``sym_pilot`` = 1 is accepted in period P, the correlator of each
antenna a is armed with that symbol's skew ``skew[a]``, window length W and seed. The
window takes the first W accepted samples of antenna a that arrive in period
P + skew[a] or later. The first takes the pilot symbol of the seed, and the LFSR steps
once per accepted window sample. A missing sample therefore shifts the rest of the
window by one sample.

Each window sample y adds ``y x conj(p)`` to the antenna's sums:

- ``accI += yI*pI + yQ*pQ``
- ``accQ += yQ*pI - yI*pQ``

Each term lies within plus or minus 2^16 and a window has at most 256 terms, so the
sums need 26 bits and are exact. The sample that completes the window is the last
pilot sample. Its sums go to the angle detector and the correlator returns to idle.

An accepted strobe with ``sym_pilot`` = 1 that finds an antenna's window still armed or
running discards that window (no loop update) and arms the new one. It sets
``WINDOW_OVERRUN``. A strobe with ``sym_pilot`` = 0 leaves running windows alone.

Angle detector
--------------

One detector serves all eight antennas, one window a cycle. It finds the angle of
(accI, accQ) by CORDIC vectoring in 28-bit arithmetic:

1. If both sums are 0 the angle is 0 and the steps below are skipped.
2. If x = accI is negative, set x = -accI, y = -accQ and z = 2^15 (half a turn).
   Otherwise x = accI, y = accQ and z = 0.
3. For i = 0 to 13: if y >= 0, then ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``;
   otherwise ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``. The right-hand
   side uses the values before the step. ``>>>`` is the arithmetic shift.
4. The angle e is z modulo 2^16, read as a 16-bit signed number.

``A[i] = round(2^15/pi x atan(2^-i))``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - A[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

The magnitude grows by about 1.65 times, and with the fold it stays below 2^27, so 28
bits never overflow. The error of the result is within about 0.02 degrees for sums of
2^16 or more.

Loop filter
-----------

One shared datapath serves the eight second-order loops. Antenna a has a 32-bit
integrator ``integ[a]``, 0 after ``rst_n``. The gains are the shifts ``KP_SHIFT`` and
``KI_SHIFT`` (0 to 15) of the symbol in which the window was armed. For the angle e
of a completed window, if the antenna's loop is enabled:

- ``integ[a] = sat_32(integ[a] + e x 2^(16 - KI_SHIFT))``
- ``freq_new = sat_24(rne(integ[a], 8))``, using the new integrator
- ``dphase = rne(e x 2^8, KP_SHIFT)``, taken modulo 2^24

The pair (``dphase``, ``freq_new``) becomes the antenna's pending update. If the
antenna's effective ``LOOP_EN`` is 0 when the window's last pilot sample arrives (either
value when it changes in that cycle), the window is dropped and nothing changes.

As a worked case, a window that ends with e = 256 (1.4 degrees) with KP_SHIFT = 2 and
KI_SHIFT = 8 adds 65,536 to the integrator, which gives ``freq_new`` = 256 from a
zero start, and ``dphase`` = 16,384 (0.35 degrees).

Loop update
-----------

The pending update is a register of its own. It applies to the first accepted sample
of the antenna that arrives at the port 30 or more cycles after the last pilot sample.
With the antenna in a fixed slot this is its third sample after the last pilot sample,
exactly 30 cycles later, which meets the 30-cycle bound of the requirements. Keeping
the pending state apart means that the loop write never meets the per-sample phase
advance on the same register.

The path of the last pilot sample, from the port to the write of the pending state,
must end before a sample that arrives 30 cycles later reads its NCO state. The budget
of that path:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - port register, NCO read
     - 2
   * - derotator
     - 7
   * - correlator, last accumulate
     - 2
   * - angle detector
     - 14
   * - loop filter and pending write
     - 3
   * - total, of 30
     - 28

The plan gave the detector nine cycles, two micro-rotations a stage. One 28-bit
micro-rotation with its sign decision already takes most of a cycle at the SS corner, so
the detector has one rotation a stage (twelve stages, a fold stage and a last stage with
the two smallest rotations), and the loop uses 28 of its 30 cycles. The pending update
waits three more cycles before the NCO may apply it, which gives exactly the 30-cycle
rule above.

If a second window of the same antenna ends before the first update has been applied
(only possible with windows of three samples or fewer), the later update replaces the
earlier one. A window whose last sample arrives in the cycle before a pilot strobe is
complete and is not counted as an overrun. A window whose last sample would arrive in
the cycle of a pilot strobe is discarded and counted as an overrun.

Eight windows can end in one period when the skews are equal. Their last samples still
arrive in different cycles, and the detector and the filter take a new antenna every
cycle, so no window waits. Neither unit is iterative.

Alignment
---------

Four alignment buffers, one 256 x 64 SRAM each, absorb up to 255 samples of skew.
Buffer k holds antennas 2k (bits 31:0) and 2k+1 (bits 63:32) of one period in one
word, each as {Q, I} of 16 bits. The word of period n is written at address n mod 256
once both samples of the period have been derotated (a missing antenna is written as
zero). Period 0 is the period of the aligning strobe.

Aligned time tau takes antenna a's derotated sample of period tau + skew[a], where
skew[a] is the skew of the symbol that contains tau. A skew of 0 thus marks the antenna
that arrives earliest. The word for skew 0 is read just before it is overwritten 256
periods later, and the word for skew 255 just after it is written. Every slice reads its
buffers on this schedule, whatever its cascade lag, so the full 255 samples of skew hold
at every position in a chain.

Each read sample is rounded to 12 bits, ``s = sat_12(rne(y, 4))`` for I and Q. The
192-bit aligned word goes straight to the lanes. Per period each buffer does one write
and two reads, in the slots given under `Schedule of a period`_. A slot is never shared.

Weights
-------

Two weight banks, one 256 x 64 SRAM each, hold 32 sets of eight beams. Bank j holds
antennas 4j to 4j+3. The word at address {set, beam} (set in bits 7:3) holds antenna
4j+m in bits 16m+15 to 16m, Q weight in the upper byte and I weight in the lower.

Each bank does eight reads per period, one for each beam at address {set, beam}, with
set the weight set of the aligned time being formed. One of the two other slots of the
period serves an AXI4-Lite access and the last is idle. An AXI4-Lite access waits at
most one period for its slot and never delays a beam. The reads are made on the
schedule of lag 0 in every slice, 9 + ``CASCADE_LAG`` cycles before the beat leaves, so
a weight write reaches the beats of a slice with a long lag later. The bound that
software can rely on is in the interface specification (Where requests meet).

The weight contents are unknown after power-up and are kept through both resets.
Software writes every word that the chosen sets use before it enables the combiner.

Combiner lanes and reduction tree
---------------------------------

Lane a multiplies its aligned sample s by the weight w of beam b:

- ``pI = sI*wI - sQ*wQ``
- ``pQ = sI*wQ + sQ*wI``

Both are exact in 20 bits (at most 523,520 in magnitude). The reduction tree adds the
eight lane products into the own sum, exact in 23 bits.

Schedule of a period
--------------------

Every own sum is formed on fixed slots of the period counter, the same in every slice
and at every cascade lag. Aligned time tau is read from the buffers at the end of
period tau + 256 and the start of period tau + 257, and formed in period tau + 257. The
table gives the slots of period tau + 257, by the phase of the cycle in which an access
is on the SRAM pins or a register is written.

.. list-table::
   :header-rows: 1

   * - Phase
     - Alignment buffer k
     - Weight bank j
     - Lanes
     - Sum store
   * - 0
     - read antenna 2k+1 of tau
     - idle
     - take antennas 2k of tau
     - write beam 4 of tau - 1
   * - 1
     - idle
     - read beam 0
     -
     - write beam 5 of tau - 1
   * - 2
     - idle
     - read beam 1
     - take antennas 2k+1 of tau
     - write beam 6 of tau - 1
   * - 3
     - idle
     - read beam 2
     -
     - write beam 7 of tau - 1
   * - 4
     - idle
     - read beam 3
     -
     -
   * - 5
     - idle
     - read beam 4
     -
     -
   * - 6
     - idle
     - read beam 5
     -
     - write beam 0 of tau
   * - 7
     - idle
     - read beam 6
     -
     - write beam 1 of tau
   * - 8
     - read antenna 2k of tau + 1
     - read beam 7
     -
     - write beam 2 of tau
   * - 9
     - write the word of period tau + 256
     - AXI4-Lite access (any cycle while unaligned)
     -
     - write beam 3 of tau

Beam b of tau is weighted in the lanes at phase 3 + b, and its sum is formed and written
to the store three cycles later, at phase 6 + b. The lanes keep a word for its eight
beams, and the antennas 2k of the
next word replace it at phase 0, in the cycle in which beam 7 still reads the old word.

The sum store is a ring of 26 entries of 46 bits. The tree writes each sum into the
next entry, one in every cycle from phase 6 to phase 3. Beam b of tau is in the store
from cycle ``10 x (tau + 258) + b - 3`` on. Any 31 cycles hold at most 25 write cycles,
so its entry is written again no sooner than 32 cycles after it, at the end of the
cycle in which lag 31 reads it. The cascade reads the sum of the beat that it schedules
three cycles before the beat leaves, in cycle ``10 x (tau + 258) + CASCADE_LAG + b - 3``,
which at lag 0 is the cycle right after the write. The entry is the write pointer less
the number of sums written in the ``CASCADE_LAG`` + 1 cycles before the read, which
depends only on the lag and the phase. The lag moves only this read. A new lag,
written at any time, changes which
entry the next beat reads, and never a sum already formed.

For example, beam 0 of tau = 100 is formed and written to the store in cycle 3,576
(phase 6 of period 357). At lag 28 it is read in cycle 3,605, three cycles before it
leaves in cycle 3,608. If the lag is written to 20 a few cycles before the strobe that
enables the combiner, the beam leaves in cycle 3,600 and is read in cycle 3,597. In the
21 cycles from 3,576 to 3,596 the tree writes 17 sums, this one first, so the read goes
17 entries back from the write pointer and finds the same sum.

While the slice is unaligned every entry is written with zero. The first beats after
alignment read entries of aligned times that were never formed, and find the held sum
there.

Cascade and output schedule
---------------------------

``cas_in`` is registered at the west edge, carried once more towards the centre, added
to the own sum next to the tree, and registered again at the east edge. A beat
presented in cycle u leaves in cycle u + 4.

With the slice aligned and the combiner enabled, ``cas_out`` follows the slice's own
schedule. Beam b of aligned time tau leaves in cycle ``10 x (tau + 258) + CASCADE_LAG + b``,
counted from phase 0 of period 0. ``cas_out_valid`` is therefore high in eight
consecutive cycles of every period, at phases ``CASCADE_LAG`` to ``CASCADE_LAG + 7``
modulo 10. Slice k of a chain runs with ``CASCADE_LAG`` = 4k, so its own sum for beam b
meets the upstream partial of the same beam at its adder. On the own schedule the beat
that leaves in cycle u + 4 carries:

.. list-table::
   :header-rows: 1

   * - ``cas_in`` in cycle u
     - ``cas_out`` in cycle u + 4 (own beam b scheduled)
     - No own beam scheduled
   * - valid, ``cas_in_beam`` = b
     - ``sat_26(cas_in + own)``, beam b
     - dropped, ``CASCADE_ERROR`` set
   * - valid, ``cas_in_beam`` not b
     - ``sat_26(own)``, beam b, ``CASCADE_ERROR`` set
     - dropped, ``CASCADE_ERROR`` set
   * - not valid
     - ``sat_26(own)``, beam b
     - ``cas_out_valid`` = 0

Slice 0 ties ``cas_in_valid`` low. ``cas_out_valid`` never follows ``cas_in_valid`` on
the own schedule.

A valid beat that leaves with its I or its Q clamped by ``sat_26`` sets bit 16 + b of
``STATUS`` (``CASCADE_SAT``), where b is its ``cas_out_beam``. The sum ``cas_in + own``
is exact in 27 bits and is clamped when it lies outside -2^25 to 2^25 - 1. A sum of
2^25 - 1 or -2^25 leaves unchanged and sets nothing, while 2^25 or -2^25 - 1 is clamped
to the nearer limit and sets the bit. In pass-through nothing can clamp, because the tree
zeroes the own sum and the upstream value already fits in 26 bits.

The own sum is held at zero for every aligned time before period 0, that is, for the
first 258 periods after alignment. Every word read for a later aligned time was written
after alignment, so no word from before a reset, and no unknown word after power-up,
reaches the sum. The hold starts at the first strobe after ``rst_n``, not at the reset
itself.

While the slice is unaligned, or the effective ``COMBINE_EN`` is 0, the beat presented
in cycle u leaves in cycle u + 4 unchanged: valid, beam, I and Q. A chain of slices
then stays intact while one slice is reset or disabled, since no single lag default
would suit every position. The choice between the two behaviours is made for the beat
presented in cycle u from the state in cycle u. An aligned slice uses its own schedule
from the cycle after the aligning strobe on.

The cascade output registers are reset, so a slice in reset presents zeros.

``CASCADE_LAG`` is taken at each accepted strobe. It is meant to be set once, while the
combiner is disabled. While the effective ``COMBINE_EN`` is 0 the schedule follows the
register, so the beats after the enabling strobe leave on the lag of the copy taken at
that strobe, each with the own sum of its aligned time and beam. A change while the
combiner runs moves the schedule at the next strobe. The beats of the period around that
strobe may then leave a beam out or send one twice, but each carries the own sum of the
aligned time and beam with which it leaves.

Control and status
------------------

The control registers and the AXI4-Lite front end are in the ``axil_clk`` domain. The
status bits, the NCO frequencies read back by software and the weight banks are in the
``clk`` domain. The register map and the access rules are in the interface
specification.

Crossings between the clock domains
-----------------------------------

The two clocks are synchronous, so every crossing is a plain register-to-register path
timed by STA. Signals that the ``clk`` domain takes from the control registers are
static between strobes and copied at the strobe.

Accesses to ``clk``-domain targets (status, NCO frequencies, weights) cross by a
request and a response that carry a one-bit tag. The front end holds the request and
flips the request tag. The ``clk`` side serves a request whose tag differs from its
own response tag, and then sets its response tag to the request tag. The front end
completes the access when the two tags agree.

While either side is in reset, its tag follows the other side's tag. A request from
before a reset is therefore never served after it, and a response from before a reset
is never delivered. If the ``clk`` domain enters reset while an access waits, the front
end completes that access with SLVERR.

Floorplan
---------

Data flows west to east, but only the SRAMs and the pins are placed by hand. The
alignment buffers stand in pairs at the north-west (antennas 0 to 3) and south-west
(antennas 4 to 7) corners, pins facing east. The weight banks stand on the north and
south edges at 56% of the die width, pins facing west. Each SRAM keeps a channel in
front of its pins, room for about five hold buffers an input. Every other cell is
placed by the timing-driven global placer without regions.

As placed, the sample input register and the derotator sit at the west centre between
the alignment buffers, and the correlator and the angle detector lie just east of them.
The NCO bank and the loop filter end up in the north-east, about 180 um from the
derotator. Only the phase bus and the antenna index tie the NCO to the front end, and
the placer stretches the thinnest link of the loop. This costs no cycles, because the
loop latency is set by its registers, and the paths between the loop units keep more
than 90 ps of setup slack at global route. The lanes and the reduction tree fill the
centre and the east half, the cascade adder sits near the east edge, and the AXI4-Lite
front end and the registers sit on the north edge.

We do not hold the loop units at the west centre, although that was the first plan.
They take 44% of the cell area, so a fence for them spans most of the die width. In
such a fence the NCO bank still settled 117 um from the derotator, while the lanes lost
the centre, the wire grew by 6 to 8% and placement lost 56 ps of setup slack. The
global placer treats every region as a hard fence whatever its type, and a smaller
fence for the NCO side alone stops with GPL-0301. The run record on placement guides
gives the figures. If the NCO path ever limits the clock, a register on the phase bus
is the cheaper fix, since the loop update path uses 28 of its 30 cycles.

The first outline came from an estimate of 6,800 um2 of cells (7,600 scan flops at
0.36 um2, the lag delay included, and 45,000 gates at 0.09 um2) and 4,213 um2 of SRAM.
At 46% the core is about 24,000 um2, or 183 x 131 um at 1.4 to 1. Starting utilization
counts the synthesized cells and the SRAMs over the core area. The die width is a
multiple of 1.728 um, the common multiple of the 0.054 um placement site and three M7
pitches, so that the reserved tracks of slices placed side by side line up with the
top's. The outline from the measured area is given under `Cell count`_.

Pin edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``s_axis_*``, ``cas_in_*``
   * - east
     - ``cas_out_*``
   * - north
     - ``s_axil_*``, ``sym_*``, ``rst_n``, ``axil_rst_n``, ``clk`` and ``axil_clk`` (centre)
   * - south
     - ``scan_*``, ``test_mode``

Layers and power grid
---------------------

Signals use M1 to M7. Every third M7 track is left to the top for the radio's fronthaul
buses. M7 runs vertically at a 64 nm pitch from x = 0.016 um, and tracks 0, 3, 6 and so
on are reserved, so no block shape comes within 48 nm of a reserved track's centre. The
router is given only the other tracks and a blockage on each reserved one. The LEF
leaves the reserved tracks free of obstructions. The top places every instance
unmirrored in x, at an x that is a multiple of 0.192 um on its own M7 grid.

The grid has M1 and M2 rails, M5 and M6 straps, and M8 (horizontal) and M9 (vertical)
straps. The M9 straps are the block's supply pins. There are no M7 straps. Vias from M8
down pass M7 on pads that lie on unreserved tracks only, with at most six rows of cuts
so that no M6 or M7 pad is taller than the 640 nm that the rules allow. The rails stop
one halo short of the SRAMs, which are fed from the M5 straps over their M4 supply
pins. The first M5 strap stands 2.8 um in from the west edge, because the M4 pads of
its via stacks would otherwise block the west pins. The static drop must stay
within 2% of 0.63 V per rail at the SS corner, with each SRAM taken as 3 mW. The drops
of the block and the top add, so the top and the block share this 2%. The block's part is
measured from its M9 pins, and the integration notes give what is left to the top.

Clock tree, scan and threshold mix
----------------------------------

The tree is built from the ``clk`` pin at the north centre, with its wires taken at the
M5 resistance. Clock gates sit next to the registers that they gate. The SRAM clock pins
are left out of the tree builder, which would give them a tree of their own, and each gets
two buffers on the register tree afterwards: a tap beside a sink of a tree net and a
driver beside the SRAM's clock pin, so the long wire is driven by the tap and not
by the pin's own buffer. The SRAM asks for 50 ps of hold and the flops that feed it
give about 30 ps of clock to Q at FF, so the tap hangs high enough in the tree for the
SRAM to be clocked at least 20 ps (at SS) before the earliest of those flops. The writes
into the SRAMs keep over 350 ps of setup slack, and the reads gain the lead. Registers
at the ports lie within 5% of the period of the mean arrival. Flops and the clock tree
are LVT. SLVT is used only where timing needs it and stays at or below 25% of the
cells, counted on the final netlist.

Setup is repaired to 20 ps at SS at the tree stage, after global route and in the ECO,
so the base keeps room for a metal-only change, which can neither size a cell nor swap
its threshold. One spare BUFx2 put into a path costs about 14 ps at SS, and its new wire
more. Hold repair may not take a path below that margin either. Once routed, every SLVT cell
with 40 ps of setup slack at SS goes back to LVT, which has the same layout and leaks
several times less. No swap may leave a path below 20 ps, so a swapped cell on a path
that falls below it, or one that loads such a path, goes back to SLVT. The flow's
extraction takes the platform's cut resistances, as sign-off's does.

Every register and SRAM clock pin must see at most 60 ps of slew at TT. The flow holds
the tree to 60 ps at SS, which is about 6 ps stricter, and checks it at SS and TT after
the tree, the route and the ECO. Sign-off's clock check reads the register pins alone,
so the figure for the SRAM pins on the signed-off database comes from the hold census.
The tree builder sizes the leaves of a small gated net by load alone. Behind the sample input gate, for example, the antenna registers sit by the west
edge pins and the data registers by the lanes, and one leaf spanned 80 um and gave
73 ps at SS. So after the tree is built, a leaf whose worst pin reads over 50 ps at SS
on placement estimates, or whose sinks spread over 60 um (width plus height), is cut in
two by place, with a second driver of the same size on the same net. Extraction read
clock pins up to 9 ps slower than that estimate.

The scan chains are stitched twice. After global placement each domain's flops are
split into bands from west to east and stitched by place, so that the placer sees
realistic scan nets. Once the tree is built the chains are stitched again by clock leaf.
Each chain takes whole leaves, and a leaf's flops follow one another, so that most
neighbours share a leaf and see a few ps of skew. The leaves of a chain climb the west
half of its span and come back down the east half. From each leaf the chain moves on to
one of the next four, and prefers one whose clock is no later than that of the leaf it
leaves, since a later neighbour asks for hold delay at FF in shift. A chain stays within
its clock domain and keeps its scan ports.

Hold repair uses the kit's hold delay cells (HB1xp67 to HB4xp67), which every other
repair leaves alone. The repair picks HB4xp67, which gives 32 ps at FF against 14 ps
for BUFx2. Where a path has too little setup slack for its 55 ps at SS, a second pass
mends the rest with buffers. Hold is repaired after global route, on its parasitics,
and again in the ECO on extracted ones, to 2 ps at FF beyond the 8 ps of hold
uncertainty. The row of eight slices timed flat read hold inside each slice exactly as
the slice alone (Integration notes, Cascade timing), so the block needs no margin for
the top, and the 2 ps cover the difference between the flow's extraction and sign-off's.

Memories
--------

All six SRAMs are fakeram_256x64 (single port, 16.72 x 42 um, pins on the west side on
M4, typical view only) behind the ``sram_256x64`` wrapper. Read data appears in the
cycle after the read. The kit's simulation model ORs each write into the old word and
drives X after a cycle without ``ce_in``, so every simulation uses the project's own
model of fakeram_256x64 with plain writes. Figures that depend on SRAM timing rest on
a typical-only model and are estimates.

Cell count
----------

The first synthesis (ORFS with Yosys, LVT and SLVT cells, before scan) was run at
two sizes:

.. list-table::
   :header-rows: 1

   * - ``ANTENNAS``
     - Cells, SRAMs included
     - Flops
     - Area (um2), cells and SRAMs
   * - 8
     - 55,593
     - 7,679
     - 11,552 (7,339 and 4,213)
   * - 6
     - 47,563
     -
     - 9,815

Eight antennas come nearest the planned 52,000 cells (3,593 over, against 4,437 under
at six), so ``ANTENNAS`` stays 8. Four antennas would be further still.

The RTL is frozen as of commit 5979dfb. A later RTL change needs a reason from a report,
a review or a failing test. The freeze came after one more change, which split the two worst paths of the loop
front end (the NCO's pending step and the sine table lookup) at the cost of 183 flops.
The RTL has changed after the freeze for three reasons. The sign-off check of the netlist
against the RTL could not pair registers that synthesis renames or turns into constants.
A ``CASCADE_LAG`` written shortly before the strobe that enables the combiner gave own beats
the sums of another aligned time, so the own sums moved to the fixed schedule given under
`Schedule of a period`_. A ``CASCADE_LAG`` write that lands next to the enabling strobe
could put the first own beat and the rest of that period on different lags, so the timer
now takes the lag once at that strobe.
The synthesis of the frozen RTL gives 57,215 cells, 7,862 flops and 11,750 um2
(7,537 of cells and 4,213 of SRAM). The outline follows from that area. As read into
OpenROAD the design has 11,830 um2 of cells and SRAMs (7,617 and 4,213). At 46% this
asks for a core of 25,717 um2, which at 1.4 to 1 is 189.8 um wide. The die width is rounded up to 110 steps
of 1.728 um, 190.080 um. The core height is a whole number of row pairs, 250 rows of
0.54 um (135.000 um), and a 0.54 um strip above and below it keeps the north and south
pins clear of the M5 straps.

.. list-table::
   :header-rows: 1

   * - Figure (frozen)
     - Value
   * - die
     - 190.080 x 136.080 um (25,866 um2)
   * - core
     - 190.080 x 135.000 um (25,661 um2), from (0, 0.54)
   * - starting utilization
     - 46.1% (11,830 um2 over the core)
   * - aspect ratio (die)
     - 1.397

The frozen outline is written into the floorplan settings and is no longer derived on
each run. The floorplan stage checks the synthesized netlist against it and stops with
an error when the cells and SRAMs fill the core more than one point away from 46%. The
outline must then be derived again as above.

The synthesis of run 25 gives 57,540 cells, 8,291 flops and 11,841 um2 (7,713 of cells
and 4,128 of SRAM at the SRAM's Liberty area), with the sum store of 26 entries of 46
bits. As read into OpenROAD, with the SRAMs at their LEF area, the cells and SRAMs fill
46.48% of the frozen core (11,927 um2), within the bound of the floorplan stage.
