numbat_bf 20: clock and cell baseline of release 1.1
====================================================

Release 1.2 rebuilds the top's clock distribution, and its targets are judged on the final
layout by the project's own scripts. This record gives the same figures for release 1.1, on
run numbat_bf 20 (flow of commit 40a2992, the top of release 1.1), so that the new top can be
compared with it. Nothing was rebuilt. The figures come from run 20's final database and from
sign-off's extraction and report of that layout:

.. code-block:: text

   make numbat_bf-clock-measure
   python3 scripts/power_split.py build/signoff/numbat_bf/report.json

The first command runs ``scripts/clock_measure.tcl`` once for each corner, each in its own
OpenROAD session with 4 threads, because the timer mixes the clock latencies of several loaded
corners. Each session reads the kit's cell and SRAM Liberty of its corner, the tile's timing
view of that corner, ``build/numbat_bf/6_final.odb``, sign-off's SPEF of the corner and the
functional constraints with the tree marked as built and every clock propagated. The corner
reports and their join are in ``build/measure/``.

Unless a table says otherwise, an arrival is the late arrival of the rising clock edge at a
clock pin, with the 5% derates of the constraints. Sign-off places each register midway between
its early and late arrival instead. The measurement prints that figure as well, and it equals
sign-off's own at every corner (mean ``clk`` arrival 4.732, 2.942 and 1.962 ns, ``clk`` spread
1.900 ns at slow), which shows that the layout, parasitics and constraints were read as sign-off
reads them.

Clocks at the top's registers
-----------------------------

The top's own registers are 6,383 on ``clk`` (flops and the 16 lockup latches) and 90 on
``hclk``. The tiles' flops are inside their timing view and are not counted. Skew is the
latest arrival less the earliest.

=========  =======  =========  =========  =========  =========  ===================
clock      corner   mean (ns)  min (ns)   max (ns)   skew (ns)  midway mean, spread
=========  =======  =========  =========  =========  =========  ===================
``clk``    slow     4.968      4.483      6.478      1.995      4.732, 1.900
``clk``    typical  3.089      2.784      4.018      1.234      2.942, 1.176
``clk``    fast     2.060      1.845      2.685      0.840      1.962, 0.800
``hclk``   slow     1.187      1.153      1.211      0.058      1.130, 0.055
``hclk``   typical  0.730      0.710      0.747      0.036      0.696, 0.035
``hclk``   fast     0.474      0.459      0.484      0.025      0.451, 0.024
=========  =======  =========  =========  =========  =========  ===================

The Numbat-BF architecture (Release 1.2) quotes 4.7 to 4.9 ns of insertion and 1.26 ns of
register skew at slow for release 1.1. Run 07's 4.90 and 1.26 ns were read by the clock report
on the tree stage with the wire model, and run 15's 4.683 ns is sign-off's midway mean. On run
20's final layout the same figures are 4.968 and 1.995 ns late, and 4.732 ns midway.

Gate groups
-----------

Each clock gate (``sg13g2_slgcp_1``) forms a group with the registers under it, and the
registers that no gate drives form the ungated group. A gate copy named after its gate with
``_clone_N`` added would join its gate's group, but run 20 has no copies. ``clk`` has 298
gates and the ungated group, and 224 of the gates drive 8 registers each. The largest groups
at the slow corner:

=============================================  =========  =========  =========  =========
group                                          registers  mean (ns)  min (ns)   max (ns)
=============================================  =========  =========  =========  =========
ungated                                        1,232      5.071      4.645      5.593
``u_sequencer/u_active_gate``                  704        4.593      4.509      4.872
``u_distrib/u_window_gate``                    308        4.965      4.878      5.214
``u_feeder0/u_entry_gate``                     97         4.598      4.529      4.817
``u_feeder1/u_entry_gate``                     97         4.714      4.650      4.886
``u_feeder2/u_entry_gate``                     97         4.643      4.545      4.765
``u_feeder3/u_entry_gate``                     97         4.866      4.713      5.091
``u_input/u_data_gate``                        96         5.248      5.232      5.267
``u_sequencer/u_issue_gate``                   96         5.606      5.496      5.775
``u_distrib/u_beam_gate``                      64         4.519      4.483      4.556
``u_feeder0/u_align_gate``                     60         4.823      4.669      5.152
``u_feeder1/u_align_gate``                     60         4.733      4.561      4.971
``u_feeder2/u_align_gate``                     60         4.905      4.858      5.001
``u_feeder3/u_align_gate``                     60         4.605      4.558      4.635
16 ``u_sequencer/shadow_word[*].u_gate``       44 each    4.585 to   4.537      5.814
                                                          5.644
=============================================  =========  =========  =========  =========

Every gate is the ``u_cell`` instance under the named wrapper. The 299 group means run from
4.519 ns (``u_distrib/u_beam_gate``) to 6.134 ns (``u_wbuf[19]/sample_lane[1].u_gate``), 1.615
ns apart. The latest groups are small write-buffer lanes and the register file's tap groups,
near 6.0 ns. At the fast corner the group means run from 1.860 ns (``u_distrib/u_beam_gate``)
to 2.555 ns (``u_ctrl/u_reg_file/g_tap[1].u_tap_gate``), 0.695 ns apart, and the ungated group
reads 2.085 ns (1.914 to 2.313). ``hclk`` has 3 gates and 14 ungated registers, whose group
means lie within 0.048 ns at slow.

Memory clocks
-------------

For each SRAM the table gives the arrival at ``A_CLK`` in ns, then that arrival less the mean
arrival of its feeders (the registers that start a path into any of its inputs), less the
arrival of its earliest feeder, and less the mean arrival of its read registers (the registers
whose D is driven by ``A_DOUT``, through buffers at most). Each bank has 75 feeders and 32 read
registers, and the focus table 45 and 64.

================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
memory            slow A_CLK  - mean f    - first     - read      fast A_CLK  - mean f    - first     - read
================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
``u_bank[0]``     5.378       +0.266      +0.571      +0.148      2.222       +0.089      +0.248      +0.071
``u_bank[1]``     5.020       -0.029      +0.088      -0.111      2.060       -0.040      +0.037      -0.048
``u_bank[2]``     5.077       -0.578      +0.148      -0.034      2.066       -0.274      +0.047      -0.024
``u_bank[3]``     4.867       -0.757      +0.187      -0.079      1.999       -0.333      +0.074      -0.033
``u_bank[4]``     5.096       +0.093      +0.413      +0.058      2.100       +0.010      +0.133      +0.021
``u_bank[5]``     5.095       +0.039      +0.142      +0.128      2.098       -0.020      +0.014      +0.049
``u_bank[6]``     4.962       +0.089      +0.350      -0.008      2.040       +0.003      +0.097      -0.005
``u_bank[7]``     4.951       +0.079      +0.267      -0.155      2.034       -0.003      +0.065      -0.066
``u_bank[8]``     5.229       +0.328      +0.381      -0.035      2.135       +0.089      +0.143      -0.019
``u_bank[9]``     5.224       +0.238      +0.397      -0.039      2.134       +0.055      +0.142      -0.020
``u_bank[10]``    4.840       -0.009      +0.073      -0.027      1.987       -0.044      -0.006      -0.013
``u_bank[11]``    4.591       -0.220      -0.037      -0.413      1.891       -0.103      -0.018      -0.160
``u_bank[12]``    5.292       +0.265      +0.486      +0.052      2.160       +0.065      +0.179      +0.019
``u_bank[13]``    5.029       +0.073      +0.224      -0.069      2.055       +0.004      +0.074      -0.030
``u_bank[14]``    5.099       +0.106      +0.314      +0.112      2.088       +0.007      +0.112      +0.041
``u_bank[15]``    5.054       +0.087      +0.253      +0.107      2.075       +0.009      +0.100      +0.041
``u_table``       5.496       +0.628      +0.761      +0.138      2.254       +0.250      +0.303      +0.058
================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The memories are clocked with their read registers to within 0.16 ns, except ``u_bank[11]``
(0.41 ns early at slow). Against the mean of their feeders they differ by -0.76 to +0.63 ns at
slow, with banks 2 and 3 early and the focus table late, and the mean over all 17 is +0.04 ns.
Against the earliest feeder the focus table is 0.76 ns late at slow and ``u_bank[0]`` 0.57 ns,
which is the hold case that the Numbat-BF architecture (Release 1.2) gives as memories clocked
about 0.8 ns after their feeders. It is the worst case, not the rule, at run 20.

Tile clock pins
---------------

The tile's timing view carries its own late insertion at ``clk`` (``max_clock_tree_path``,
rising), which is added in the last columns.

=========  ========  ========  ========  ==================================
tile       slow      typical   fast      slow with the view's 1.275 ns
=========  ========  ========  ========  ==================================
u_tile0    3.234     2.012     1.338     4.509
u_tile1    3.698     2.295     1.514     4.973
u_tile2    3.221     2.001     1.323     4.496
u_tile3    3.563     2.210     1.465     4.838
=========  ========  ========  ========  ==================================

The view adds 0.818 ns at typical and 0.578 ns at fast. At slow the tiles' flops are thus
clocked 0.46 ns before to 0.005 ns after the top's register mean of 4.968 ns.

Cells and power
---------------

The top's own cells exclude the 35,675 fill cells and the 21 macros, as the flow's cell count
does, and their total equals sign-off's 37,859 placed cells. The level has no tap or end cells.
A buffer is in the clock tree when it lies on the path from a clock port to a clock pin, and
the timer counts the same 2,729 buffers whose output carries a clock.

=======================================  ========
cells of the top                         count
=======================================  ========
clock tree buffers                       2,729
clock tree inverters                     0
clock gates                              301
hold delay cells (``sg13g2_dlygate*``)   4,530
other buffers                            6,185
antenna diodes                           2,766
flops and latches                        6,473
tie cells                                1,983
inverters and logic                      12,892
total                                    37,859
=======================================  ========

The clock tree holds 2,315 ``sg13g2_buf_8``, 410 ``sg13g2_buf_4`` and 4 ``sg13g2_buf_16``.
The floorplan check (``scripts/check_floorplan.tcl`` with the settings of ``make
numbat_bf-check-floorplan`` and ``CHECK_ODB`` set to each database) reads run 20's utilization
as 68.6% on the final layout (774,595 um2 of cells over 1,129,942 um2 of core outside macros,
halos and blockages) and 54.9% after detailed placement (``3_dpl.odb``).

The clock network power is sign-off's, at the typical corner on the top's workload
(``test=workload``, mode ``func``), read from the power check's figures in sign-off's report:

=====================  ==========  =================
power of own cells     mW          share
=====================  ==========  =================
clock network          12.34       55.9%
sequential             7.68        34.8%
combinational          2.05        9.3%
total                  22.07
=====================  ==========  =================

Release 1.2 against run 20
--------------------------

==================================================  ====================  ================
figure                                              run 20                release 1.2
==================================================  ====================  ================
``clk`` mean insertion at slow                      4.968 ns (4.732 mid)  at most 3.2 ns
``clk`` register skew at slow                       1.995 ns (1.900 mid)  at most 0.6 ns
memory clock against its design figure              not designed          within 0.15 ns
clock tree buffers and gates                        3,030                 at most 1,515
hold delay cells                                    4,530                 at most 2,265
clock network power, typical                        12.34 mW              at most 10.0 mW
top cells after routing                             37,859                at most 32,000
==================================================  ====================  ================

Checks and what was not measured
--------------------------------

The measurement stops with a reason when an input is missing, when a SPEF cannot be read or
leaves a loaded net unannotated, when a buffer carries a clock outside the tree that it traces,
and when a section comes out empty. It was seen to fail on each of these bad inputs:

.. code-block:: text

   clock_measure: FAIL build/measure/scratch/no_spef/slow_1p08V_125C.spef not found
   clock_measure: FAIL build/signoff/numbat_bf/parasitics/slow_1p08V_125C.spef leaves 4137 nets partly unannotated
   clock_measure: FAIL build/measure/scratch/cut_spef/slow_1p08V_125C.spef leaves 1 loaded nets unannotated, such as u_bank_3_u_macro_clock_net
   clock_measure: FAIL build/measure/scratch/trunc_spef/slow_1p08V_125C.spef cannot be read: STA-1670
   clock_measure: FAIL clk reaches no register of the top
   clock_measure: FAIL u_input/_5_ carries a clock but lies on no path to a clock pin

These are, in order, an empty SPEF folder, run 20's SPEF on the database of detailed placement
(which has no clock tree), a SPEF without the net of ``u_bank[3]``'s clock, a SPEF cut short,
constraints that put ``clk`` on ``rst_n``, and the functional constraints with one more clock on
``smp_valid``, whose input buffer then carries a clock outside the tree. ``power_split.py``
failed on a copy of sign-off's report without its power check and on one without the clock
network figure.

Only the functional mode was measured. Sign-off reads the same arrivals in shift mode to within
1 ps. The tiles' internal insertion is the view's late figure and was not measured on the
tile's layout. The power rests on a zero-delay simulation, so glitch power is left out, and the
workload is mostly register and table loading. The grouping of gate copies was not exercised,
since run 20 has none.
