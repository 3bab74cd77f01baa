Design review
=============

The plan was reviewed against the requirements alone, by reading, before any design
work. Each fault below was shown with a concrete failing case, and the plan and the
specification were fixed for it. A second reading of the plan added S1 to S4. No
requirement was eased. The last column names the bench run or flow run that covers
the case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Antennas with skews 0 and 255 share a buffer word. The word is overwritten
       about ten cycles after the skew-255 sample arrives, so a slice with a cascade
       lag of 28 that reads on its own schedule gets the word of 256 periods later.
     - high
     - Every slice reads its buffers on slice 0's schedule, and forms its own sums on
       that schedule too. The sums wait the cascade lag in the sum store (L1).
     - bench runs ``test=skew_lag0`` and ``test=skew_lag28``
   * - R2
     - A skew rewritten between symbols changes the read offset at the strobe, so the
       antenna enters every beam two samples out of step for 255 periods.
     - medium
     - The correlator takes the new skew at the strobe. The read offsets take it at
       the aligned symbol boundary, with that symbol's weight set.
     - bench runs ``test=skew_lag0`` and ``test=skew_lag28``
   * - R3
     - A weight read waits for a slot when ``rst_n`` asserts and never gets RVALID. A
       pulse of ``axil_rst_n`` while a read waits lets the stale word answer the next
       read.
     - high
     - An accepted access always gets its response, SLVERR where the ``clk`` side was
       reset first. The request and response carry a tag that follows the other
       side's tag during a reset.
     - bench runs ``test=reset_core`` and ``test=reset_axil``
   * - R4
     - The kit's fakeram_256x64 model ORs a write into the old word and drives X after
       a cycle without ``ce_in``. A buffer word rewritten after 256 periods reads as
       the OR of two samples.
     - high
     - Every simulation uses the project's own model with plain writes, named as the
       macro's model in the sign-off configuration.
     - bench run ``test=workload`` past 256 periods, and gate-level simulation from
       random SRAM contents
   * - R5
     - ``rst_n`` pulses in traffic. For 255 periods a skew-0 antenna reads words from
       before the reset, and the free-running counter puts the first strobe off phase
       0 in nine cases of ten.
     - medium
     - The first strobe after ``rst_n`` aligns the counter. The own sum is zero until
       every word read was written after that strobe.
     - bench run ``test=reset_core``
   * - R6
     - A slice held in reset keeps its last ``cas_out`` pair, which the next slice adds
       to every beam. A beat with the wrong beam index has no rule.
     - medium
     - ``cas_out_valid`` follows the own schedule. An invalid upstream beat adds zero,
       a wrong beam adds zero and sets ``CASCADE_ERROR``, and the output registers are
       reset.
     - bench run ``test=cascade``
   * - R7
     - Reserved M7 tracks are counted from each block's origin. A 182 um die is not a
       multiple of 0.192 um, so abutted slices put their reserved tracks off the top's
       grid.
     - medium
     - The die width is a multiple of 1.728 um, and the top places every instance
       unmirrored in x at a multiple of 0.192 um.
     - the floorplan check, the reserved-track check on the routed database, and
       ``make top-check``, which places eight slices from the LEF and checks the
       reserved tracks of every instance against the top's grid
   * - S1
     - ``axil_rst_n`` pulses on slice 1 of a running chain. Its lag register returns
       to 0, so the upstream beams meet the wrong own beams and all eight partials are
       lost. No default lag suits every slice.
     - high
     - While the combiner is disabled or the slice is unaligned, the cascade passes
       valid, beam, I and Q through its four registers unchanged.
     - bench runs ``test=reset_axil`` (lag 8) and ``test=reset_core`` (lag 4)
   * - S2
     - ``rst_n`` falls just before a ``clk`` edge. The synchronizer's asynchronous clear
       reaches the data inputs of every register at an arbitrary time, and registers
       that must keep their state can go metastable.
     - medium
     - Two plain flops follow the two cleared ones in each reset synchronizer, so the
       reset asserts and releases on a clock edge.
     - by construction (reset synchronizer), and the crossings check of the sign-off
   * - S3
     - At a cascade lag of 28 the weight set changes when the new symbol's first word
       is read, while older words still wait in the lag delay. Those are multiplied by
       the new set.
     - medium
     - The skews change at the aligned symbol boundary, and the banks take the weight set
       of each aligned word just before its eight reads (L3).
     - bench runs ``test=skew_lag0`` and ``test=skew_lag28``
   * - S4
     - ``rst_n`` is released long before the next strobe. The 256-period hold ends
       before any strobe has aligned the slice, and wrong sums enter the chain.
     - medium
     - The hold is counted from the first strobe after the reset, and covers every
       aligned time before that strobe's period.
     - bench run ``test=reset_core``

Own sums on a fixed schedule
----------------------------

After the freeze the combiner was changed so that a ``CASCADE_LAG`` written shortly
before the strobe that enables the combiner gives right beats. The change was worked
through case by case against the interface specification, the RTL and the floorplan
bound. Five faults were shown with a failing case, the one that led to the change and
four of the new structure, and each was fixed before it landed. No requirement was
eased, but the bound for a weight write in traffic now grows with the lag (L4). A
review with no part in the change then worked every lag from 0 to 31 from the aligning
strobe, lag changes at every phase around the enabling strobe and at a strobe while
running, ``rst_n`` in traffic, the weight set at a symbol boundary and the weight write
bound, by hand and in simulation of the timer, the tree and the cascade adder, and
found no fault in the function. It did not meet the lag write of L6, which lands between
two cycles in which the timer took the lag. No bench run rewrites a weight word in use
at a lag above 0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``CASCADE_LAG`` goes from 28 to 20 with BVALID 3 cycles before the strobe that
       enables the combiner. The lanes and the banks worked on the lagged schedule, 16
       to 23 cycles before a beat left, so beams 5 to 7 of the first period leave with
       the sums of aligned time tau - 1.
     - high
     - Every own sum is formed on the schedule of lag 0 and kept in a ring of 26 sums.
       The lag moves only the read of the ring, whose pointer comes from the same
       lagged count as the cascade's beam.
     - bench run ``test=lag_change``
   * - L2
     - ``rst_n`` pulses in traffic at lag 4. The first beams of aligned time -258 leave
       before the tree has formed their sums, and their entries still hold sums from
       before the reset, which enter the chain while the slice must add zero.
     - high
     - Every entry is written with zero while the slice is unaligned.
     - bench run ``test=reset_core``
   * - L3
     - The read side takes the weight set of a new symbol at phase 7 of period
       P + 256, while the banks on the fixed schedule still read beam 7 of aligned
       time P - 1 at phase 8. That beam is weighted with the new set.
     - medium
     - The set of the next word is registered at phase 9 and held for its eight reads.
     - bench runs ``test=skew_lag0`` and ``test=workload``
   * - L4
     - A weight word of the set in use is rewritten at lag 28. The banks read it 37
       cycles before the beat leaves, so a beat that leaves 16 cycles after BVALID
       can still carry the old word.
     - medium
     - The interface bound is 16 + ``CASCADE_LAG`` cycles after BVALID. The model
       takes the new word for every beat that would leave 16 or more cycles after
       BVALID at lag 0.
     - bench run ``test=axil`` at lag 0. No run rewrites a word in use at a longer lag.
   * - L5
     - A store of four aligned times by eight beams (32 entries) adds 370 um2 to the
       synthesized area, and the netlist fills 47.2% of the frozen core, past the
       floorplan stage's bound of 46% within one point.
     - high
     - A ring of 26 entries, the fewest that keep a sum for lag 31, read through a
       pointer that counts back the sums written since. The netlist fills 46.5% of the
       core (run 25).
     - the floorplan stage on the synthesized netlist, and ``make check-floorplan``
   * - L6
     - ``CASCADE_LAG`` goes from 20 to 2 with the AW/W handshake two cycles before the
       strobe that enables the combiner. The timer took the lag in the accept cycle,
       while the effective ``COMBINE_EN`` was still 0, and again in the next cycle for
       the accepted strobe, after the write had landed. The first own beat left on lag
       20 and the rest of the period on lag 2, so beam 5 left twice and beam 3 not at
       all.
     - high
     - The lag is taken again after an accepted strobe only when the combiner was
       already on before it, so an enabling strobe keeps the lag of its accept cycle.
     - bench run ``test=lag_change``, rounds with the handshake around the enabling
       strobe

Release 1.3.1
-------------

The plan for release 1.3.1 (eight sticky cascade saturation bits in ``STATUS[23:16]``,
built from spare cells on the 1.3 base) was read in one round against the RTL, the
flow and the metal-only stage of release 1.3, and against the sign-off command's help.
Four faults were shown with a failing case, and the plan was fixed for each. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - H1
     - The spare report fails on a spare that drives a net or has an input off its
       tie, so it fails once for every spare that the change uses, and its planted
       faults for those two cases pass whether or not the fault lands.
     - The report reads the used spares from the change file and holds them to the
       nets named there, and the free ones to their tie. Its faults are planted on
       free spares, plus one on a used spare.
     - ``make check-spares`` and ``make check-spares-bad`` on the patched database
   * - H2
     - Synthesis reads the files that the design description lists in ``rtl/``. With
       the 1.3.1 RTL in ``rtl/``, the rebuilt base already holds the new logic, and a
       rebuild that reads 1.3 from the repository's history fails where there is none.
     - ``rtl/`` stays as 1.3 built it. The RTL and model change is a patch under
       ``eco/cascade_sat/``, applied to copies under ``build/``, and the release's
       design description names the copies.
     - the clean ``make signoff`` of the release, and the sign-off checks ``rtl`` and
       ``equiv``
   * - H3
     - A rebuilt base that differs from run 20 by one legalised cell or filler gives
       the same cell count, wire, spares and slacks, and ``[frozen]`` compares only
       with that rebuild, so the release passes while its masks differ from 1.3.
     - A committed fingerprint of the 1.3 base (instances with cell, place and
       orientation, fill included, and the shapes up to M1), and ``make signoff``
       fails if the rebuild differs.
     - ``make check-base`` in the release build, and ``make check-base-bad`` (one
       filler moved by one site)
   * - H4
     - Sign-off's DRC reads 56 of 280 windows. The new wires are routed in a scratch
       session and copied in by script, so a spacing error on a copied wire outside
       those windows still passes.
     - The router's own DRC reads the patched database over every touched net's
       bounding box, and its markers are recorded.
     - the release run's record
