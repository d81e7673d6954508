RTL freeze
==========

The RTL is frozen at commit ``5329a8f``, its last change, which cut the read-back chain of the
register port to the six bits that tiles return (26 unconstrained endpoints at the top). The
first routed layouts and sign-off runs of both levels called for no further RTL change: the
failures they found were in the layout, the configuration and the feed of the IR runs. From here
on an RTL change needs a reason from a report, a review or a failing test.

=============  ==============================  ==============================
Level          Die (um)                        Core (um)
=============  ==============================  ==============================
``phv_tile``   83.54 x 116.10                  81.38 x 113.94 (9,272 um2)
``phv_top``    786.35 x 142.29                 784.13 x 140.13 (109,881 um2)
=============  ==============================  ==============================
