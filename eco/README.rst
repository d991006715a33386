Release 1.4 functional change
=============================

Release 1.4 fixes the loop gains hazard of release 1.3 as a metal-only ECO of the base's routed
top. In release 1.3 the loop engine reads KC in three cycles of one slot's update (RATE_NEW for the
integral clamp, AID for the integral step, CODE_TERM for the code term) and ``AMP_SHIFT`` in two
(RATE_NEW for the rounding and the ``AMP_SMOOTH`` launch), straight from the registers. A write
during an epoch's work could therefore give one update a mix of old and new values (run r29).
The base keeps release 1.3's RTL and its locked bench. The ECO's sources are the base's with
``1.4.patch`` applied::

    cp -r rtl tb sim tests design.json designs formal constraints tools flow checks signoff doc Makefile COPY/
    patch -p1 -d COPY < eco/1.4.patch

The design change
-----------------

``vpt_top`` gains 24 flops, copies of KP, KF, KC, KO (5 bits each) and ``AMP_SHIFT`` (4 bits).
They sit on the free core clock with the core's synchronized reset, and load from the registers
when the pass sequencer's registered ``seq_epoch_start`` is 1, the cycle after an epoch begins.
The loop engine's own clock is stopped in that cycle, which is why the copies are not inside the
engine. The engine's gain and shift inputs now come from the copies, and the register file and its
read path still use the registers, so a read returns the value written. Each copy bit is a flop
holding through a 2:1 mux with ``seq_epoch_start`` as select, which is what the ECO builds from one
spare scan flop and one spare mux. Nothing else in the RTL changes.

The first slot update of an epoch comes more than 5,000 cycles after the capture, and the
sequencer starts an epoch only after the engine has reported the last update of the one before,
so every update of an epoch uses one set of values. A write performed while ``STATUS.BUSY`` is 0
is used by the next epoch to start, and one performed while it is 1, the capture cycle included,
from the epoch after. The interface specification states this in a new section, Settings in use
during an epoch, and withdraws the rule that software changes ``LOOP_GAINS`` only while
``BUSY`` is 0.

The other settings that the engine or the lanes read during an epoch were checked in the RTL:

=================== ==================================================== ==========================
Register            Read by                                              Outcome
=================== ==================================================== ==========================
``AMP_SHIFT``       engine, RATE_NEW (``vpt_loop_engine.sv`` 432, 701)   same hazard, copied
                    and the ``AMP_SMOOTH`` launch (510)
``LOCK_THRESHOLD``  engine, READ step 4 of each update (653)              one read per update
``LOCK_EPOCHS``     engine, READ step 6 of each update (664)              one read per update
``SPOOF_THRESHOLD`` engine, AID of each update (422 to 424, 715)          one read per update
``SLOT_ENABLE``     pass sequencer, at the edge that begins the epoch     sampled once an epoch
                    (``vpt_pass_seq.sv`` 136 to 139)
=================== ==================================================== ==========================

The three thresholds are not copied. No update mixes two values of one of them, but a write in
mid-epoch is used by the slots whose read comes after it, and a ``LOCK_THRESHOLD`` write followed
by a ``LOCK_EPOCHS`` write can split across one slot's lock decision, so the interface
specification keeps the rule that software changes them only while ``BUSY`` is 0. The slot enables
are sampled one edge before the gains' capture, and the specification gives both boundaries.

Model, bench and proof
----------------------

The model keeps the registers and the epoch copies apart. ``run_epoch`` takes the copies from the
registers at its start, as before, unless the caller has set them from the write log.

The bench's flag race run writes ``LOOP_GAINS`` or ``AMP_SHIFT`` at each epoch's capture, and its
limits run does the same on all 160 slots. A write's landing edge follows from the hclk edge of its
address phase (three hclk edges to the request, the core's next edge, three core edges to the
register file), and the bench checks it against the acknowledge, which comes three hclk edges
after the landing. The capture edge of an epoch follows from the ``irq_epoch`` rise and
``EPOCH_CYCLES``. To aim a write, the bench stops the bus clock and restarts it so that the
request rises in the wanted core cycle. The flag race run covers ``LOOP_GAINS`` one edge before
the capture edge and on it, and ``AMP_SHIFT`` one edge before. The limits run covers ``AMP_SHIFT``
on the capture edge and ``LOOP_GAINS`` two edges before and one after. Each run fails if a case is
not met. The flag race run also writes ``LOOP_GAINS`` on the edge that ends AID of lane 0's first
update (RATE_NEW and AID have read KC, CODE_TERM has not) and ``AMP_SHIFT`` between that update's
rounding and its ``AMP_SMOOTH`` launch, in alternate epochs. Every loop word and context record of
the enabled slots is compared with the model after each epoch, and both registers are read back.
The twelve runs and every earlier check stay.

The bench's time goes into evaluating the design at each core clock edge, so only simulated time
and clock edges can be saved. The bus clock now stops while the bench waits on the core with no
transfer of its own (the epoch-done wait, the waits for an epoch to complete, the wait for an
epoch to start), and the epoch-done wait no longer wakes at every core edge.

Survivor 105's proof (``formal/integral_step.sby``) now lets KC change at every edge. The engine
takes KC from the epoch copy, which the harness loads as the top does, and an epoch may start
only while no slot update is open, as the pass sequencer ensures (argued from the RTL; no proof
covers the sequencer and engine together). The control tasks let an epoch
start in any cycle and fail.

The faults in ``faults/`` each change the new logic of a patched copy: the capture select stuck
at 0 and at 1, one KC copy bit loaded inverted, the engine reading the KC register, the KC copy
without reset, and the engine reading the ``AMP_SHIFT`` register. ``make eco-faults`` runs each
through the bench's sign-off: all are caught except the KC copy without reset, which
``faults/survivors.txt`` lists with its reason (run r38).
