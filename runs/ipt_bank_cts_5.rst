ipt_bank clear request register and SLVT clock tree
===================================================

The whole sign-off of the bank after its ECO (run ``ipt_bank_signoff_5``) missed setup at SS by
11.4 ps on nine input paths. The worst came straight from a pin through three gates:

.. code-block:: text

    0.7600    1.0754 v input external delay
    0.0180    1.0988 v input51/Y (BUFx6f_ASAP7_75t_SL)
    0.0427    1.1415 v _23923_/Y (OR3x1_ASAP7_75t_L)
    0.0244    1.1659 v place1649/Y (BUFx6f_ASAP7_75t_SL)
    0.0512    1.2171 v _23924_/Y (OR3x1_ASAP7_75t_L)
    0.0100    1.2271 ^ _23925_/Y (NOR2x1_ASAP7_75t_SL)
              1.2718 ^ u_engine.cmd_ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0114   slack (VIOLATED)

``clear_start`` was the one bank input that was not registered in the first stage. The engine
folded it into the next value of ``cmd_ready``, and synthesis merged it with the reset and the
engine state into two OR3 gates. The other eight paths were ``cmd_payload`` and ``cmd_key`` into
the engine's move and hand registers, through one mux, on branches of the ``hand_clk`` and
``move_clk`` gates that arrived about 30 ps ahead of the register mean.

Changes
-------

* RTL. ``clear_start`` now lands on its own flop (``clear_request``) in ``ipt_bank``, and both the
  table clear and the engine's ``cmd_ready`` take that flop. The clear therefore starts one cycle
  later. ``cmd_ready`` still falls in the first cycle of ``clear_busy``, and the top reads the
  banks' ``clear_busy`` three cycles after its pulse, one cycle after it has risen. The top bench
  passes through both configurations (15 items for ``bled_ipt``, 14 for ``ipt_bank``, lookups per
  cycle 1.868, latency 11).
* Clock buffers. The bank's tree is built from the SLVT twins of the cell list's clock buffers.
  The insertion delay is paid twice, once in the top's tree, which drives each bank pin early by
  that much, and once as 5% derate on each side of every boundary path.
* Gated branches. A clock gate whose registers arrive more than 8 ps before the register mean
  gets one more delay buffer per pass, and the passes repeat until no branch is early. Before,
  one buffer went in for each 25 ps that a branch lacked beyond 15 ps, which left the command
  registers about 30 ps early.
* SRAM branch. Its delay chain is now sized after the gated branches, against the register mean
  that they set.

.. code-block:: text

   [INFO CTS-0050] Root buffer is BUFx10_ASAP7_75t_SL.
   Gated branches: 34 delay buffers ahead of 33 clock gates, register arrival 236.1 to 280.1 ps
   SRAM clock: 4 delay buffers, SRAM mean arrival 260.5 ps, register mean 260.0 ps

Results after the tree and repair, on placement parasitics (``make -C flow bank-cts``), against
the tree of the bank of record (run ``ipt_bank_route_4``):

============================  ===================  ===================
Figure                        bank of record       this run
============================  ===================  ===================
register latency mean, SS     309.4 ps             260.1 ps
register latency mean, FF     179.2 ps             161.5 ps
register skew, SS / FF        41.7 / 31.9 ps       44.4 / 29.2 ps
SRAM latency, SS              303.5 to 318.0 ps    253.3 to 266.3 ps
gated-branch delay buffers    3                    34
setup WNS, SS                 -59.7 ps             -13.6 ps
hold WNS, FF                  14.9 ps              12.5 ps
============================  ===================  ===================

The remaining misses at this stage are lookup key inputs into ``u_select`` (-13.6 ps), which
global routing and repair take up.
