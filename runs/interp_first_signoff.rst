First sign-off of the partition
===============================

The routed partition of commit 87be501 went through the whole sign-off run,
``signoff run signoff/mc_interp.toml``, in about 12 minutes. The verdict is
SIGNOFF OPEN: 25 checks pass and gatesim is open on the pending list.

======================================== =========== ============
Figure                                   Result      Limit
======================================== =========== ============
Setup slack, slow corner (ps)            47.0        0
Hold slack, fast corner (ps)             6.0         0
Clock latency, slow corner (ps)          224         590
Clock skew (ps)                          27.3        100
Port skew (ps)                           12.3
Clock slew at typical (ps)               47.9        60
Static drop (%)                          0.40        0.75
Power (mW)                               31.3
Router and DRC markers                   0, 0        0
Placed cells, utilization                35,647, 57%
======================================== =========== ============

The static drop is fed over the partition's 57 VDD and 60 VSS pin shapes on
M6. The SRAM paths are estimates, since their views are typical only, and the
DRC deck ran on 36 of the die's 176 windows.

Cause and fix
-------------

A first run of the same kind, on an earlier layout, missed hold by 0.7 ps at
the fast corner on ``l2rsp_data[7]`` into ``u_l1_banks.fill_data[7]``, and
was stopped because synthesis and routing were rerun under it from the
working copy's RTL. Each whole run now starts from a checkout of a commit
with its own build folder, so the layout and the RTL stay matched.

Every gate-level run fails at 1 ns::

    [1.000 ns] %Error: mc_axi_req_fifo.sv:162: Assertion failed in
    tb_tullow_mc.dut.u_axi_rd.u_req_fifo: request FIFO written while full

The partition is simulated inside the top's RTL, whose request FIFO checks
its full flag from a random start state before the first reset. The
assertion needs the same arming after reset that the partition and L2
assertions got in commit 861f4ba. It stands in the pending list.

The record check had no row for the partition, so the run was repeated with
``--record``, which wrote ``runs/signoff.csv``.
