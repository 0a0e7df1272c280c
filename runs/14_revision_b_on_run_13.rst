=====================================
Run 14: revision B by ECO on run 13
=====================================

Run 14 builds revision B with ``make revision-b-eco`` on run 13's final
database, the signed-off revision A (flow of commit 7f852f4 for both), at 12
threads for the stage that holds the detailed route and 8 for the finish
stage, and runs the full sign-off of ``signoff/int_issue_eco.toml`` in both
modes. The change itself is the one of run 12 (see that record).

The stage's report reads::

    revision B by engineering change on build/int_issue/9_final.odb
      three-entry compare _008404_, 3 loads moved to the accept gate
      cells added                            61, of them 26 fill
      cells moved                            0
      fill cells removed                     56
      nets routed again                      74, and 126 with wires cut inside a pin
      detailed route                         18.1 min
      detailed route violations              0

35 logic cells were added, none moved or resized, and no flip-flop was added,
so the clock tree and the scan chains are those of revision A. The stage's
list counts the 26 fill cells put back as added; sign-off's frozen check,
which leaves fill out, counts the 35 logic cells.

Accept path
===========

``make revision-b-accept`` reads the accept path of each revision at SS on
its own final extraction, one session each with the slow corner alone:

==========  =======================  ==============================  ========
Revision    Start                    Through                         Slack
==========  =======================  ==============================  ========
A           ``free_count[0]``        three-entry compare             +215.2
B           ``free_count[0]``        five-entry compare, accept AO21 +146.6
B           ``rob_head[6]``          head-holds-oldest compare       +153.2
==========  =======================  ==============================  ========

Both end at ``raddr_in[1]`` of a front-queue macro. In revision B the worst
path runs ``free_count[0]``, an inverter, ``u_accept_five_low`` (OA21),
``u_accept_five_bits`` (AO22), ``u_accept_entries_free`` (AO211),
``u_head_accept_entries_0`` (AO21) and then revision A's cells from the NOR2
``_060070_`` to the read address, 809.6 ps from the clock pin to the macro
pin, against 1,066.7 ps of period.

Sign-off
========

REVISION_B_SIGNOFF
