Run 20: release 1.3, an ECO-ready base with spare cells and 20 ps of setup margin
=================================================================================

Run 20 is a clean clone of 816635a with ``build/`` an empty link under /var/cache:

.. code-block:: text

   make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--record

It differs from run 19 only in the name of the six SRAM clock tap nets. It took 2 h 26
min, the sign-off run included, with a second flow and a CI run on the same machine for
part of it, and gave SIGNOFF PASS (28 passed). ``runs/signoff.csv`` from it was
committed as 66a5044, and ``signoff run signoff/valleybrook.toml --release`` ran from
that commit on the same build. ``make picture`` and ``make hold-census`` ran on this
build after the sign-off runs.

.. code-block:: text

   spares: 731 cells legalized, at most 2.71 um from their planned place
   eco: worst setup slack 15.6 ps, worst hold slack -2.5 ps, 0 slew violations
   eco: Vt recovery, 5083 of 5577 SLVT cells to LVT, leakage at SS 1.760 to 1.500 mW, setup 15.6 to 15.6 ps, hold -2.5 to -2.5 ps
   eco TT: 6 SRAM clock pins, worst 25.7 ps at gen_buffer[0].u_alignment_buffer.u_sram.u_macro/clk
   spare_report: 731 spare cells, 96.2 um2
   spare_report: 86 scan flops, 64 on clk, 22 on axil_clk
   spare_report: 43 clusters, 1430400 row sites, farthest 19.36 um from a cluster at (54.24, 135.41)
   SIGNOFF PASS valleybrook: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Release 1.2 (run 17)
     - Release 1.3 (run 20)
   * - Setup, SS
     - +8.1 ps
     - +20.3 ps
   * - Hold, SS / TT / FF
     - +10.1 / +5.9 / +3.0 ps
     - +4.2 / +6.0 / +3.0 ps
   * - Register clock pin slew, TT
     - 31.9 ps
     - 37.7 ps
   * - SRAM clock pin slew, TT (census)
     - 66.3 ps
     - 25.7 ps
   * - Register and SRAM clock pin slew, SS, tree stage (flow)
     - not reported for the SRAMs
     - 50.4 and 36.5 ps
   * - Register clock skew
     - 49.7 ps
     - 53.1 ps
   * - Port register skew (limit 40.7 ps, as the sign-off report gives it)
     - 18.9 ps
     - 28.9 ps
   * - Power, SS, workload run
     - 59.3 mW
     - 59.6 mW
   * - Hold delay cells and buffers (flow)
     - 1,026
     - 871
   * - Of them asked for by no check (census)
     - 489
     - 322
   * - Spare cells, area
     - none
     - 731 (86 scan flops), 96.2 um2
   * - Cell area; wire
     - 8,596 um2; 299.5 mm
     - 8,685 um2; 303.9 mm
   * - SLVT share (flow)
     - 0.8%
     - 0.7%
   * - Flat row, SS: inside a slice setup / hold, hop hold aligned / skewed
     - +8.1 / +10.1, +127.9 / +77.9 ps
     - +20.3 / +4.2, +125.9 / +75.9 ps
   * - Flat row, FF: inside a slice setup / hold, hop hold aligned / skewed
     - +325.9 / +3.0, +63.3 / +13.3 ps
     - +332.7 / +3.0, +56.0 / +6.0 ps
   * - Views in a row, SS / FF worst hold
     - +181.5 / +93.4 ps
     - +177.2 / +85.7 ps

The port register skew rose by 10 ps, to 11.8 ps inside its limit of 40.7 ps (5% of the period, as the sign-off report gives it; this record first quoted 30 ps). The tree stage with
the spares (run 18) already read 10 ps more against the mean than without them, but
the cause was not traced further. Hold at SS fell to +4.2 ps on an ``axil_clk`` path,
still met. The hop hold at FF with 50 ps of neighbour
skew is down to +6.0 ps.

Not run
-------

The DRC deck ran on the 56 windows that the sign-off command samples. The whole die was
not run.
