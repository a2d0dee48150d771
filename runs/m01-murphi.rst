.. ===========================================================================
.. m01-murphi.rst : protocol models of the delay line
.. ===========================================================================

m01-murphi
==========

``make model`` on 15 threads ran both Murphi models in 68 s.

==========  =========  ===========  ======  =========================
Model       States     Rules fired  Time    Result
==========  =========  ===========  ======  =========================
dl_segments 2,929,552  53,463,248   58 s    no error, liveness holds
dl_slots    268,872    308,208      1 s     no error
==========  =========  ===========  ======  =========================

With the plan's 2-word serializer buffer, ``dl_slots`` found an invalid pair
at a pass boundary at offset 12. The slot-0 read is still in flight at slot
2, so the read-ahead is refused, and the pass's last word (4 pairs) and the
next pass's first word (2 pairs) are used in six cycles. The specification
and ``rpl_path`` now hold three words behind the one being sent, count reads
in flight, and hold the first pair until two words are present. The model
passes with that rule.

Every check but one was seen to fail on a broken rule (``BREAK`` = 1 to 5 in
``dl_segments``, 1 to 4 in ``dl_slots``). The deadlock check of
``dl_segments`` (``BREAK`` = 6) ran 509 s and 154 million states without a
verdict and was stopped, so it has not been seen to fail.
