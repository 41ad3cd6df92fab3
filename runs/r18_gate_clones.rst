.. ===========================================================================
.. r18_gate_clones.rst : clock tree trial with cloned clock gates
.. ===========================================================================

=================================================================
Run r18: clock tree trial with cloned clock gates (from 18103b6)
=================================================================

1 Purpose
=========

The own clock report fails on clk_core at ss_100C_1v60 in every full run
(run r15: insertion 4.076 ns, skew 1.270 ns). The latest registers lie in
gated branches: a lane's gate drives 177 registers, so the path below the
tree passes a feed buffer, the gate and two levels of the gate's own tree
(run r07, section 3). This trial clones each gate until every copy drives
at most 20 registers of one cluster, so that the copies stand in place of
leaf buffers, and judges the tree at the clock tree stage, before any
route.

2 Changes
=========

Both are switched by ``EFC_GATE_CLONES=1`` and are off in the run of
record, so the base stages are unchanged:

* ``flow/clock_gates.tcl``, sourced by ``flow/clock_trunk.tcl`` ahead of
  the tree builder, halves each gate's registers along the longer side of
  their spread until every part holds at most 20 (``EFC_GATE_FANOUT``),
  gives each part a copy of the gate on the same CLK, GATE and SCE nets
  and places the copy at the part's centre. The gates' own nets are no
  longer given to the tree builder. The 40 gates became 104 copies.
* ``flow/cts.tcl`` moves registers that the tree builder hung on nets
  feeding the next level of the tree to the nearest leaf net (3 clk_core
  registers, about 0.4 ns before the rest, and 1 of clk_dsp), and removes
  tree buffers that the balancing of gated branches leaves without loads.
* ``EFC_MACRO_CLUSTER`` (size and diameter) sets the tree builder's
  clusters for the tree of gate copies and SRAM clock pins, whose default
  of 4 sinks makes it four levels deep below the tap.

The balancing of gated branches by their tap, the clk_axi match and the
timing repair after the tree are as in the run of record.

3 Result
========

Every trial started from the placed database of run r17 (the clean
clone), in variant ``trial`` at four threads (``make cts VARIANT=trial
EFC_GATE_CLONES=1 NUM_CORES=4``), and was judged by the own clock report
with parasitics estimated from placement (``make clock-report
CLOCK_ARGS=--estimate``). Table 1 compares the tree with run r17's tree
from the same placement.

.. table:: Table 1. clk_core at the clock tree stage, placement estimate

   ==============================  ==========  ==========  ==========  ==========
   Figure                          r17 (base)  r18a        r18b        r18c
   ==============================  ==========  ==========  ==========  ==========
   insertion, every sink, ss       4.064       3.741       3.741       3.907
   insertion, SRAM clock pins, ss  n/a         3.741       3.741       3.318
   insertion, registers, ss        4.064       3.617       3.617       3.907
   skew, ss_100C_1v60              1.277       0.662       0.425       0.786
   skew, tt_025C_1v80              0.697       0.348       0.250       0.416
   skew, ff_n40C_1v95              0.463       0.227       0.169       0.246
   clk_dsp skew, ss_100C_1v60      0.452       0.452       0.137       0.151
   hold buffers after the tree     131         53          53          64
   ==============================  ==========  ==========  ==========  ==========

Run r18a had the clones alone, and run r18b adds the move of registers
on inner tree nets. r18b meets the 0.6 ns skew limit at every corner.
Run r18c adds macro clusters of 12 sinks within 400 um
(``EFC_MACRO_CLUSTER="12 400"``, variant ``trial_b``, three threads). The
insertion delay still misses 3.5 ns at ss_100C_1v60, by 0.24 ns at the
SRAM clock pins and by 0.12 ns at the registers:

.. code-block:: text

   clk_core  ss_100C_1v60  registers         6328   3.192   3.443   3.617   0.425
   clk_core  ss_100C_1v60  clock gates        104   2.679   2.893   3.031       -
   clk_core  ss_100C_1v60  SRAM clk0/clk1      18   3.299   3.520   3.741       -
   FAIL clk_core insertion ss_100C_1v60: max 3.741 ns over every sink, limit 3.500 ns

The latest register path at ss_100C_1v60 (r18a) is the trunk (1.18 ns),
the register tree's root (0.43 ns), one level that now drives 38 loads
including feed buffers (0.61 ns), a feed buffer (0.59 ns) and a gate copy
driving 19 registers (0.56 ns). The SRAM clock pins hang on the tree
builder's tree for the gates and macros, four levels below the tap, whose
third level drives 412 fF (0.71 ns). The tap nets now carry 104 feed
buffers, which is the next cause to remove.

In run r18c the larger clusters brought the SRAM clock pins to 3.318 ns,
within the limit, and the balancing left 28 of the macro tree's buffers
without loads (removed). But the gate copies' clock pins then spread from
2.612 to 3.326 ns, and the latest gated registers arrive at 3.907 ns, so
both figures are worse than r18b's. The balancing moved copies 313 times
and still found no tap early enough within its 600 um reach for the
latest ones. Its stage log lost its closing lines when a duplicate start
of the stage was stopped, so its database was judged from
``4_1_cts.odb``.

A first try without the balancing of gated branches (feed buffers off) and
with a wider move of registers (469 registers, including those of leaf
nets that also fed a feed buffer) left the gated branches at 3.88 to
4.27 ns. It was dropped. Run r18a was repeated with its scripts and gave
the same database (sha1 2fd0363f10465a840db5 in the stage log), and run
r18b's database has sha1 e6ebe305a6c9d2b8dc5f. Run r18b repeated with the
scripts that also remove idle tree buffers (the commit after 18103b6)
removed 24 such buffers and gave the same clock figures at every corner
(sha1 d42d90c915f4b59f300f).
The base stage, run again with the switch off and the new scripts at three
threads, gave run r17's database (sha1 0d352994739fb3c3d568).

4 Not done
==========

The trial was not routed, so its figures are from placement estimates
only. The equivalence of the cloned gates (sign-off proves clock gates
as enables), the scan flush with the copies, the ECO provision check of
the lane clock leaves and the functional ECO's clock step were not run on
it. No tree of the trial meets the 3.5 ns insertion limit. r18b's SRAM
clock pins and r18c's gated registers are the latest sinks, and the feed
buffers on the register tree's nets are the cause still to remove.

Clock-pin slew was not read in these trials. Routed in run r20, gate
copies of 20 registers were over the 150 ps clock-pin slew limit at
tt_025C_1v80, so the figures above do not make a usable tree.
