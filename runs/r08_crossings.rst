r08: crossings listed and status bits registered
================================================

Run r07's ``crossings`` check found 695 clock-domain crossings without a
``[[crossing]]`` entry. Reading them by source register gave three kinds:

- the levels of the four-phase APB-to-core handshake (request, acknowledge,
  busy), the event toggles, and the status levels, each a register of its own
  clock taken through a two-flop synchronizer;
- the request payload (kind, address, write data), loaded while the
  handshake is idle and held until the busy level falls;
- the answer (read data, error), held from ``core_done`` until the request
  falls.

Two status bits did not fit the first kind. ``STATUS.HOP_BUSY`` and
``STATUS.CLEAR_BUSY`` reached their synchronizers as ORs of several
sequencer flops, so a handover from one flop to the next could show the APB
side a short low pulse. Each is now registered in the core clock before it
crosses (``rnc_seq.v``), which delays the bit by one core cycle; the
configuration lists the synchronized registers, the payload and the answer.
The six bench runs pass in Verilator on the new RTL.

Result
------

``signoff run --only`` of the rebuilt layout: ``crossings`` passed, and so
did ``slack`` (setup +0.232 ns at ss, hold +0.060 ns at ff). ``electrical``
failed at ss in both modes on two pins of one net::

    fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew67403/A 0.7567 ns
         (at most 0.75), rebuffer5022/Y 0.7565 ns (at most 0.75)

The flow's own final report saw 0.622 ns there, which ``r09`` traces.
