r22: release 1.1's function runs on release 1.2's RTL
=====================================================

Release 1.2 gates the clocks of most register groups, and its function must stay that
of release 1.1. Besides every run of the locked bench, which sign-off runs on the RTL and
on both netlists (r23), the runs outside the bench that r16 made on 1.1's RTL were
repeated on 1.2's: the long clean run, the model's clean runs and the spoofer runs.
The RTL was that of commit ba2e97f, whose RTL equals the release's; the model runs use
the bench's model only, which the lock keeps as it was.

===================================== ============== ============== ==============
Figure                                r16 (1.1)      r22 (1.2)      Make target
===================================== ============== ============== ==============
RTL, clean epochs                     1,200          1,200          ``long-clean``
spoof flags, ``irq_spoof`` rises      0, 0           0, 0
locked secondary-epochs               4              4
largest secondary prompt              653            653
  at offset (chip), epoch             +0.5, 21       +0.5, 21
largest locked rate difference        14,048         14,048
largest offset error (chip)           0.024          0.0244
longest epoch (core cycles)           106,442        106,442
run time                              2,536 s        3,894 s
model, set bench (10,000 epochs)      0 flags, 653   0 flags, 653   ``model-clean``
model, set spread                     0 flags, 688   0 flags, 688
model, set coherent                   0 flags, 739   0 flags, 739
spoofer +0.5 chip, 150 Hz             5 epochs       5 epochs       ``spoofer-offsets``
spoofer +1.0 chip                     15             15
spoofer -0.5 chip                     11             11
spoofer -1.0 chip                     9              9
===================================== ============== ============== ==============

Every figure equals r16's, as it must: the gates change when registers are clocked, never
what they hold when they are read. The long run took longer because it shared the
machine with layout and sign-off runs (at nice 10).

The checks that these runs must fail on still fail: ``make test-long-clean`` (a spoofer
that a secondary tracks) ends with ``FIGURE clean_spoof_flags 1`` and ``BENCH FAIL``, and
``make test-model-clean`` (release 1.0's model at one epoch over 400) flags slot 15 after
epoch 385, as in r12 and r16.

Still open, as in r16: no run starts from a stale code loop integral, and a spoofer more
than about 500 Hz from its host is not seen, since the detector has no frequency
discriminator.
