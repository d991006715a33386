r12: long clean run of the workload on the RTL
==============================================

Review case R2 asks for a long run in clean operation, with no spoof flag and every
secondary staying near its primary. The reference model alone had run 10,000 epochs
(10 s of signal) outside the bench (r05). This run puts the RTL under the same test:
``make long-clean`` runs the bench's ``test=long_clean`` in the simulator at four
threads, niced, in build/sim/long_clean. All 160 slots track 16 signals of amplitude
0.5, with Doppler within ±3 kHz and 50 bps data, and there is no spoofer. Epochs run
back to back. After each one the bench runs the model over the same epoch and checks
``EPOCH_COUNT``, ``OVERRUN_COUNT``, every ``SPOOF_FLAG`` word against the model, the
``irq_spoof`` pin, and each secondary's offset from its primary, which may leave its
programmed offset by half a chip at most. At the end it compares every context,
correlation and loop word with the model.

Result at the workload's settings
---------------------------------

The run uses the workload's loop settings: a secondary locks after one epoch with a
prompt magnitude over 400, and a locked secondary is flagged when its carrier rate
leaves its primary's by more than 40,000. It fails. The first run (commit f5ddfe3)
raised a false flag after epoch 385, and the failure limit stopped it after 414 epochs.
A repeat that reports every lock (commit 9d4b9b8, 400 epochs) gave the same flag::

    lock after 1 epochs over prompt magnitude 400, spoof threshold 40000
    slot 15 flagged after epoch 385: prompt magnitude 547, lock count 2, rate difference 44856
    CHECK FAIL t=385922379.1 ns spoof flag set in clean operation after epoch 385: 1 slots
    CHECK FAIL t=385922379.1 ns irq_spoof rose in clean operation by epoch 385

The design and the model agreed on every flag word, so the RTL does what the
specification says and the fault lies in the loop behaviour itself. With the threshold
at 400, secondaries locked 2,080 times in 400 epochs, nearly all of them from half a
chip to one chip after their primary (1,201 locks at +0.5 chip, 545 at +0.75 and 202
at +1), against 28 at most at any other offset. The prompt magnitude of those
secondaries grows over the first 50 epochs and reaches 912, while a secondary without a
peak averages about 150. So the subtraction leaves a residual of the primary on its
late side, a secondary there locks and runs its own carrier loop on that residual, and
two locked epochs in a row took slot 15's rate 44,856 from its primary's. The cause of
the residual is not found.

``make long-clean`` keeps these settings and therefore fails. It stays in as a listed
miss (``long_clean`` in the sign-off pending list) until the design is mended.

Exploratory run at a threshold of 600
-------------------------------------

After that failure the hour run was repeated with the lock threshold at 600
(``make long-clean LOCK_THRESHOLD=600``, commit 9d4b9b8). The value was chosen after the
failure was seen, to lie above the residual's usual level and below the workload's
spoofer. It is not a fix, and the run does not show that the design meets R2. It
passed 1,200 epochs without a spoof flag, but the residual still crossed 600 on 436
secondary epochs and reached a prompt magnitude of 926. The 436 crossings fell on
secondaries at +0.5 chip (366), +0.75 chip (61) and +1 chip (9), most often slot 15
(130), and lasted three epochs in a row at most, which never took a rate 40,000 from
its primary's. A longer run, another seed or other signals may flag at 600 too.

``make test-long-clean`` runs the same bench for three epochs with the workload's
spoofer (tracked by slot 116), and must fail on its flag. It does at both thresholds:
slot 116 was flagged after epoch 1 with a prompt magnitude of 868 and a rate difference
of 418,256, at 400 on the current bench and at 600 in the exploratory run. A trial that kept 400 and asked for three
epochs over it never flagged the spoofer in six epochs, because the unlocked secondary
is held at its primary's carrier rate and loses the spoofer 1 kHz away (prompt magnitude
868, then 549 and 407).

The first run also failed its final compare, because the failure limit cut the loop short
while ``RUN`` was still set and the design took an epoch that the model did not. The
bench now runs one more epoch with ``RUN`` cleared in that case.

==================================== ============== ============ =============== ============ ============ =========== ======
Lock threshold, commit               Epochs         Spoof flags  Secondary locks Largest      Largest      Run time    Bench
                                                                                 secondary    offset
                                                                                 prompt       error (chip)
==================================== ============== ============ =============== ============ ============ =========== ======
400, f5ddfe3 (``make long-clean``)   414, stopped   1, epoch 385 not counted     not counted  0.1416       1,170 s     FAIL
400, 9d4b9b8 (``make long-clean``)   400            1, epoch 385 2,080           912          0.1416       1,026 s     FAIL
600, 9d4b9b8 (exploratory)           1,200          0            436             926          0.0806       3,232 s     PASS
==================================== ============== ============ =============== ============ ============ =========== ======

In the run at 600 the epoch work stayed at or under 106,442 cycles, ``irq_spoof`` never
rose and every end-of-run word matched the model.

Open
----

The false flag at the workload's own settings is an open design weakness. The primary's
residual after subtraction, seen on secondaries 0.5 to 1 chip after their primary,
reaches a prompt magnitude of 912 to 926 against about 150 elsewhere, which is enough to
lock a secondary and let its carrier loop drift from the primary's. It needs a diagnosis
of the subtraction and a fix in the design or in the lock rule, followed by this run at
400 again. The runs cover one seed and one set of signals, and 1,200 epochs are 1.2 s
of signal against the model's 10 s. The lock settings that software should use are not
given in the specification. The sign-off bench runs in another simulator, where
``test=long_clean`` is not among its runs. The hour runs were not repeated on the
current main; their figures come from the logs of the runs named in the table.
