Run 015: where the power of release 1.0 goes
============================================

Release 1.0 draws 54.24 mW at SS on the bench's workload, and the power ECO
is to bring it to 43.0 mW by gating the five SRAM clocks. Before any change
this run splits that figure by instance group, from run 014's sign-off inputs of
commit 82b92f4. Run 014 found the GDS of that commit equal to release 1.0's,
so the split is that of release 1.0.

``scripts/power_split.tcl`` reads the inputs of sign-off's power check
exactly as its power script does, in the same order: the SS Liberty views,
sign-off's copies of the two SRAM views (``power/macro0.lib`` and
``macro1.lib``, whose clock pin tables equal the kit's), ``layout/final.odb``
(SHA-256 ``316153a8...ffc62e96``, run 014's final database),
``parasitics/SS.spef``, the port drivers and loads of ``power/ports.sdc`` and
the workload's activity annotation ``activity/activity.tcl``. No clock is
defined, so every pin keeps its annotated activity. The command was::

    make power_split SIGNOFF_DIR=<run 014's build folder>/signoff/nobeoka_eq THREADS=4

which runs ``openroad -no_init -exit -threads 4 scripts/power_split.tcl`` with
``SIGNOFF_DIR`` and ``POWER_SPLIT_DIR=build/power_split`` set. It took 4 min
8 s and wrote ``build/power_split/power_split.log`` and ``groups.tsv``. All
figures below are run 014's.

Total against sign-off
----------------------

The script reproduces sign-off's total and its four groups. The largest
difference is 3e-7 mW, from the order of summation::

    part             this run   sign-off difference
    internal          30.2811    30.2811  +0.00e+00
    switching          9.1666     9.1666  +0.00e+00
    leakage            1.2959     1.2959  +0.00e+00
    limits figure     13.5000 (macro_mw)
    total             54.2437    54.2437  +2.94e-07
    group            this run   sign-off difference
    clock              4.7745     4.7745  -3.98e-09
    sequential         6.6393     6.6393  +5.43e-10
    combinational     13.8055    13.8055  -2.68e-09
    macro             29.0244    29.0244  +3.00e-07

    clock network: 711 nets and 1107 cells; 0 cells outside sign-off's clock group, 0 of its cells not reached

The limits figure is the 3.0 mW per capture SRAM and 1.5 mW for the model
store that ``signoff/nobeoka_eq.limits.toml`` adds to the SRAMs' Liberty
power.

Split
-----

The clock network is traced from ``clk`` and ``cfg_clk`` through buffers,
inverters and clock gates, and it holds exactly the cells of sign-off's
clock group. Registers are grouped by instance name. A logic cell is charged
to the group of endpoints that its output reaches (register data inputs,
SRAM inputs or output ports), and cells that reach several groups, such as
the reset and scan enable trees, are counted apart. The 368,717 fill and tap
cells draw nothing and are left out.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - share
   * - capture SRAM ``u_capture.g_bank[0].u_sample_mem.u_ram``
     - 1
     - 2.976
     - 0.000
     - 0.129
     - 3.105
     - 5.7%
   * - capture SRAM ``u_capture.g_bank[0].u_soft_mem.u_ram``
     - 1
     - 2.976
     - 0.000
     - 0.129
     - 3.105
     - 5.7%
   * - capture SRAM ``u_capture.g_bank[1].u_sample_mem.u_ram``
     - 1
     - 2.976
     - 0.000
     - 0.129
     - 3.105
     - 5.7%
   * - capture SRAM ``u_capture.g_bank[1].u_soft_mem.u_ram``
     - 1
     - 2.976
     - 0.000
     - 0.129
     - 3.105
     - 5.7%
   * - model store ``u_model_store.u_store.u_ram``
     - 1
     - 2.976
     - 0.001
     - 0.129
     - 3.106
     - 5.7%
   * - limits figure of the five SRAMs
     -
     -
     -
     -
     - 13.500
     - 24.9%
   * - clock tree buffers and inverters
     - 1,091
     - 2.938
     - 1.798
     - 0.031
     - 4.767
     - 8.8%
   * - clock gates (ICGx1)
     - 16
     - 0.007
     - 0.000
     - 0.000
     - 0.007
     - 0.0%
   * - parameter registers (``u_model_regs``)
     - 750
     - 0.020
     - 0.000
     - 0.021
     - 0.040
     - 0.1%
   * - datapath registers (``u_datapath``)
     - 2,545
     - 3.919
     - 1.296
     - 0.061
     - 5.277
     - 9.7%
   * - capture registers (``u_capture``)
     - 89
     - 0.047
     - 0.000
     - 0.002
     - 0.049
     - 0.1%
   * - feedthrough registers (``u_feedthrough``)
     - 514
     - 0.881
     - 0.204
     - 0.013
     - 1.098
     - 2.0%
   * - configuration registers (``u_cfg_port``, ``u_cfg_engine``)
     - 167
     - 0.116
     - 0.000
     - 0.004
     - 0.120
     - 0.2%
   * - other registers (loader, staging, status, synchronizers, lockup
       latch)
     - 49
     - 0.054
     - 0.000
     - 0.001
     - 0.056
     - 0.1%
   * - logic to the datapath registers (select, trees, requantization)
     - 45,957
     - 6.897
     - 5.015
     - 0.449
     - 12.361
     - 22.8%
   * - logic to the feedthrough registers
     - 1,740
     - 0.360
     - 0.391
     - 0.011
     - 0.762
     - 1.4%
   * - logic to the output ports
     - 713
     - 0.105
     - 0.219
     - 0.004
     - 0.329
     - 0.6%
   * - logic to several groups
     - 674
     - 0.017
     - 0.118
     - 0.021
     - 0.156
     - 0.3%
   * - logic to the SRAM inputs
     - 573
     - 0.022
     - 0.113
     - 0.008
     - 0.144
     - 0.3%
   * - other logic (to parameter, capture, configuration and other
       registers, and 52 cells that reach no endpoint)
     - 2,318
     - 0.020
     - 0.010
     - 0.025
     - 0.055
     - 0.1%
   * - total
     -
     - 30.281
     - 9.167
     - 1.296
     - 54.244
     - 100%

Sign-off's clock group is the tree and the gates (4.774 mW), its sequential
group the registers (6.639 mW), its macro group the SRAMs with the limits
figure (29.024 mW), and its combinational group the logic (13.806 mW).

SRAM clock pins
---------------

OpenSTA has no report per pin, so the clock pin's part of each SRAM is
computed from its Liberty table and the annotated rate. The clock pin of both
views draws 1.345 pJ on a rising and 1.345 pJ on a falling edge at any slew
from 9 to 227 ps (the pins see 51.7 to 54.4 ps). The annotation gives every
SRAM clock pin 2.21239e9 edges per second, both edges of every 0.904 ns
cycle, so::

    (1.345 + 1.345) pJ / 2 x 2.21239e9 /s = 2.976 mW

That is all of each capture SRAM's internal power. The model store has
0.10 uW more, from its ``ce_in`` and ``we_in`` edges at 0.013 pJ each
((3.951e6 + 3.512e6) /s x 0.013 pJ = 0.097 uW).

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock pin (mW)
     - other internal (uW)
     - leakage (mW)
     - limits figure (mW)
     - ``ce_in`` high
     - leaf net, its capacitance, SRAM pin's share of its switching
   * - ``g_bank[0].u_sample_mem``
     - 2.976
     - 0.00
     - 0.129
     - 3.0
     - 0 cycles
     - ``clknet_leaf_102_clk_regs``, 31.64 fF, 10.98 uW
   * - ``g_bank[0].u_soft_mem``
     - 2.976
     - 0.00
     - 0.129
     - 3.0
     - 0 cycles
     - ``clknet_leaf_252_clk_regs``, 32.03 fF, 10.98 uW
   * - ``g_bank[1].u_sample_mem``
     - 2.976
     - 0.00
     - 0.129
     - 3.0
     - 0 cycles
     - ``clknet_leaf_19_clk_regs``, 31.89 fF, 10.98 uW
   * - ``g_bank[1].u_soft_mem``
     - 2.976
     - 0.00
     - 0.129
     - 3.0
     - 0 cycles
     - ``clknet_leaf_335_clk_regs``, 31.91 fF, 10.98 uW
   * - ``u_model_store.u_store``
     - 2.976
     - 0.10
     - 0.129
     - 1.5
     - 0.3175% (16 of 5,040 cycles)
     - ``clknet_leaf_3_clk_regs``, 32.17 fF, 10.98 uW

Each SRAM pin is 25 fF of its leaf net. Once its SRAM hangs behind a gate,
each of these five leaves keeps about 7 fF of its present load and takes the
gate's clock pin (5.7 fF for ``ICGx8DC``). No leaf buffer drives an SRAM
alone.

Activity behind the split
-------------------------

The workload runs 5,040 cycles of ``clk`` at 0.904 ns (1.1062 GHz) and
``cfg_clk`` at 4.002 ns. It runs no capture (``ctl_capture`` never toggles),
so no capture SRAM is enabled in any cycle. The model store's ``ce_in`` is
high in 16 cycles and its ``we_in`` in 8. ``smp_valid`` is high
81.27% of the time and ``ft_in_valid`` 90.24%, and the bench drives random
data in the cycles without a valid too.

Register rates are per cycle of the register's own clock and are averaged
over the group. A clock rate below 1 means a gated clock.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - data toggles per cycle
     - clock edges per cycle
     - clock
   * - parameter registers
     - 750
     - 0.0002
     - 0.0207
     - ``clk``, mostly behind 15 of the 16 gates
   * - datapath registers
     - 2,545
     - 0.3682
     - 1.0000
     - ``clk``
   * - capture registers
     - 89
     - 0.0000
     - 0.3659
     - ``clk``, partly behind the capture gate
   * - feedthrough registers
     - 514
     - 0.4987
     - 1.0000
     - ``clk``
   * - configuration registers
     - 167
     - 0.0058
     - 1.0000
     - 84 on ``clk``, 83 on ``cfg_clk``
   * - other registers
     - 49
     - 0.0007
     - 1.0000
     - 48 on ``clk``, 1 on ``cfg_clk``

The 16 clock gates have ``ENA`` high 0.98 to 1.00% of the time. Most of that
is the core reset in the last 48 cycles of the workload (``rst_n`` is low
0.95% of the time), which is ORed into every enable. Each gate passes about
0.01 clock edges per cycle and draws 0.44 to 0.48 uW.

Saving of gated SRAM clocks
---------------------------

A gated SRAM clock pin toggles only in the cycles with ``ce_in`` high, and
its 25 fF leave the leaf net for the gate's output. The gate costs its own
power and its clock pin's share of the leaf. To price the gate, the script
puts each cell named for it in the place of the capture gate for a moment
(the database is not written), so that OpenSTA computes it at that gate's
slew and activity::

    ICGx6p67DC_ASAP7_75t_L   0.87 uW of its own + 2.49 uW share of its leaf = 3.36 uW
    ICGx8DC_ASAP7_75t_L      0.89 uW of its own + 2.50 uW share of its leaf = 3.39 uW

With ``ICGx8DC``, the saving of each SRAM is its clock pin power and its leaf
share times (1 - ``ce_in`` duty), less the gate:

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock pin x (1 - duty) (uW)
     - leaf share x (1 - duty) (uW)
     - gate (uW)
     - saving (uW)
   * - each capture SRAM
     - 2975.66 x 1 = 2975.66
     - 10.98
     - -3.39
     - 2983.26
   * - model store
     - 2975.66 x 0.996825 = 2966.22
     - 10.94
     - -3.39
     - 2973.77

The five gates save 4 x 2983.26 + 2973.77 = 14,907 uW, which leaves
54.244 - 14.907 = 39.337 mW, 3.66 mW below the 43.0 mW target. OpenSTA agrees
with the Liberty arithmetic when the clock pins are given the gated rate: the
capture SRAMs' internal power falls from 2975.66 uW to 0 and the model
store's from 2975.76 to 9.54 uW. Of the 39.34 mW that remain, 13.5 mW is the
limits figure, which no design change moves.

Other candidates
----------------

The script also prices a clock gate on each register group. The clock pins'
internal power is measured by setting their activity to zero for a moment,
and a gate that never opens would also save the leaf buffers that drive the
group alone and the clock pins' share of the other leaf nets.

.. list-table::
   :header-rows: 1

   * - group
     - clock pins (uW)
     - own leaf buffers (uW)
     - share of other leaves (uW)
     - sum (uW)
   * - datapath registers
     - 3439.03
     - 2135.06 (339 buffers)
     - 51.61
     - 5625.70
   * - feedthrough registers
     - 747.64
     - 128.92 (21)
     - 64.77
     - 941.34
   * - configuration registers
     - 115.46
     - 14.24 (7)
     - 17.37
     - 147.07
   * - other registers
     - 54.33
     - 0.00
     - 9.76
     - 64.09
   * - capture registers
     - 37.27
     - 1.38 (8)
     - 6.48
     - 45.13
   * - parameter registers
     - 17.37
     - 13.49 (74)
     - 1.62
     - 32.47

Only two groups are large enough to matter, and either one would change the
interface.

- Datapath held in the cycles without ``smp_valid``: (1 - 0.8127) x
  (5.626 mW of clock + 13.688 mW of data) = 1.054 + 2.564 = 3.62 mW. The data
  part is the dynamic power of the datapath registers less their clock pins
  and of the logic that feeds them, taken as even over all cycles because the
  bench drives random words in the gaps. The interface specification
  (Samples and decisions) defines ``dec_symbol`` and ``dec_soft`` in every
  cycle, valid or not, and gives the datapath no enable, so this would be an
  interface change.
- Feedthrough held without ``ft_in_valid``: (1 - 0.9024) x (0.941 + 1.089)
  mW = 0.20 mW. The interface specification (Feedthrough) requires
  ``ft_out_data`` to follow ``ft_in_data`` in every cycle.
- The configuration, other, capture and parameter registers together cost
  0.29 mW in their clocks even with gates that never open, and the
  parameter registers and most capture registers are gated already.

The five SRAM gates alone reach the target, and no other measure is proposed
for this ECO.

Not run or not checked
----------------------

- Every figure is an estimate on the release 1.0 database. No gate was
  inserted, placed or routed and no timing was run. The gate's output net and
  the wire to its enable are not counted, since the gate is to stand beside
  the SRAM pin.
- The SRAM figures rest on the kit's abstract views (one energy per clock
  edge whether the SRAM reads, writes or idles, and flat over slew) and on
  the limits figure, so the SRAM rows, the total and the saving are
  estimates.
- The power is at SS with the workload's own clock of 0.904 ns, as sign-off
  computed it, and was not computed at TT, at FF or in the ``shift`` mode.
- The register group gates are priced from one activity change on their
  clock pins. No RTL for them was written or simulated, and the datapath's
  data part depends on what the bench drives in the cycles without a valid.
- The thread count differs from sign-off's (4 against 1). The figures were
  compared with sign-off's only through the totals above.
- With the SPEF left out of a copy of the run folder, the script printed
  ``power_split: .../parasitics/SS.spef is missing`` and exited with status
  1 before it read a library.
