bled_ipt clock tree with trunk, band taps and clock-gate drivers
================================================================

The stock tree builder put the top's 135 clock gates on a tree three levels deep and the ungated
registers on one of eight or nine levels, then padded the difference with delay buffers, so the
two kinds of branch drifted apart across corners. Sign-off of run 9 failed ``clocks`` on 91
register clock pins over 60 ps of slew at TT (leaves in the band) and 27 port registers up to
59 ps from the mean (run ``bled_ipt_signoff_2``).

The new tree (``pre_cts.tcl``, ``post_cts.tcl``) places a root buffer at the ``clk`` pin, a
repeater halfway up the middle channel and a band buffer at the band centre, which drives one
tap for each eighth of the band and one for each end column. Every register and clock-gate pin
moves to its slice's tap, and each clock gate gets a strong buffer beside its output, so that
gated and ungated branches have the same shape. The builder (``CTS_ARGS`` with
``-balance_levels``) balances the taps' trees. After the tree, clock nets whose slowest pin is
over 50 ps at SS are split in half along their longer side, up to six passes, and the bank
branch is balanced against the register mean as before.

Trials ran on run 9's placed top, at the clock-tree stage, with placement parasitics and no
derate, measured by our own script:

========================.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Trial
     - Change
     - Result
   * - A
     - Stock builder, ``-balance_levels``, cluster 16 / 30 um, BUFx12 only
     - 582 ps, 111 ps skew, 197 ps slew, 5,711 hold buffers
   * - B, C
     - Taps without clock-gate drivers
     - padded to 690 to 730 ps
   * - D
     - Taps with clock-gate drivers
     - 557 ps, port skew met, slew 176 ps (125 pins over)
   * - H
     - Plus a lone buffer moved beside its far register
     - TT slew 68.4 ps (7 pins), but port skew failed at SS (65 stage 2 registers down to -52.5 ps)

Most hold buffers sit on the 576 pass-through stage 1 inputs (4,228 of 5,147 in run 9), whose
registers are clocked up to 30 ps after the mean that the port budgets count from, and on scan
inputs. The bank branch limits the top's insertion: the bank pins need the clock about 286 ps
before the top's register mean, and the branch itself takes about 280 ps at SS.

Run 11 (commit 7c9b47d) built this tree on its own placement: taps of 576 pins at each end
column and 3 to 153 in the band slices, 508 leaf nets split in six passes, the bank branch
balanced in two rounds (bank registers 593.1 ps, top registers 598.4 ps at SS), setup +0.18 ps
after repair, and 5,818 hold buffers. Routed clock figures come from run 11's clock report.

Not done: the ``mgmt_clk`` tree (its root buffer has 235 ps of slew at SS, not a register pin)
and shift mode were not judged in the trials.
