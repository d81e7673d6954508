Timing audit of the top
=======================

In the top's second sign-off the four checks that share the timing audit (clocks, sdc,
constrained and exceptions) stopped at the command's time-out, with patience 1::

    ERROR sdc          0 of 1 items passed, 3982 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out); see .../timing/func/SS/audit.log

The audit runs one single-threaded session for each mode at the slow corner. In that run the
shift session finished after 3,639 s. The func session was stopped at 3,600 s with 11,193 of the
11,225 ports of its second pass done and the port-register pass still to come. No other tool
session of that run took more than 357 s.

Cause
-----

The audit traces the paths of every port on its own, before and again after the path exceptions
are applied. On an input each trace is a timing search from that one bit, and the top has 4,453
input bits (the PHV, payload, result and scan buses). The command groups the bits of a bus only
in an early run. In a full run every port is a group of its own (``set ::so::alike [list ]`` in
the session's script).

We timed such searches in our own session on the sign-off's layout and parasitics (func, SS,
one thread). Each search from one input bit costs about 0.2 s whatever the constraints hold, and
a search from a hundred bits costs the same as one from a single bit:

=======================================================  ==================
Search from input bits                                   Time
=======================================================  ==================
one bit, top SDC as committed                            0.19 to 0.21 s
one bit, same SDC with plain ``-clock`` (no reference)   0.19 to 0.29 s
one bit, two clocks and one input and output delay       0.19 to 0.23 s
100 ``res_data`` bits, one search each                   23.0 s
the same 100 bits in one search                          0.21 s
all 2,304 ``res_data`` bits in one search                1.33 s
=======================================================  ==================

A search to one output takes under 0.02 s. One pass over every port therefore comes to about
930 s, almost all of it in the inputs, and the audit makes two passes in each mode. The SDC
already constrains every bus as one collection, and neither the reference pins, the derates nor
the exceptions change the cost, so the constraints were left as they are.

Run with patience 3
-------------------

``--only clocks,sdc,constrained,exceptions`` on the current routed top (``final.def`` with
SHA-256 ``1a885c2e``) and the committed SDC, with 4 cores and nothing else on the command's
queue, finished in 47 minutes. Both audit sessions took 43 minutes, of which the two port passes
took about 18 and 23. Every item of the four checks passed. Each check failed only on its own
pending row::

    FAIL  exceptions   3 of 4 items passed, 2793 s
            fail pending/*: nothing fails under the pending row phv_top:exceptions: remove the row
    FAIL  clocks       16 of 17 items passed, 2794 s
    FAIL  constrained  19 of 20 items passed, 2795 s
            note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
    FAIL  sdc          23 of 24 items passed, 2818 s
    figures: timed_endpoints=59748 exceptions=10 excepted_endpoints=376 max_delays_ns=1.4

===========================  ==========================  ==========================
Figure                       Second sign-off, whole run  Audit alone, patience 3
===========================  ==========================  ==========================
time-out                     60 min                      180 min
func audit session           stopped at 3,600 s          2,568 s
shift audit session          3,639 s                     2,577 s
clocks, sdc, constrained,    ERROR (time-out)            every item passes
exceptions
port skew, clk at SS         not reached                 18.0 ps (at most 37.0)
clock slew at TT             not reached                 29.5 ps (at most 60)
===========================  ==========================  ==========================

The rows of the four checks were taken off ``signoff/pending``. In a whole run the audit
needs a little over an hour, so patience 2 (120 minutes) would cover it. Patience 3 leaves more
room than the logs call for.

Not run
-------

The SDC was not changed, so no comparison of slack before and after a change was made. The
whole sign-off was not repeated with patience 3, so the audit's time in a whole run rests on the
second sign-off's logs. The layout of this run is newer than that of the second sign-off.
