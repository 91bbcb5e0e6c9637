Run 17: hold repair on the routed estimate
==========================================

With the estimates of run 16, the clock tree stage still inserted 2,938 hold
buffers for 882 ends, and the global route stage another 785 for 10 ends that
met hold but not the 5 ps margin. Three things drove the count:

- The repair keeps slack in hand past its margin at every end it touches,
  unless it is told to repair the missed ends only. Its first round at global
  route padded 785 cells where 10 ends were short.
- The tree stage repaired hold on the placement estimate, on which register
  arrivals spread half as much as once routed (run 16). The global route
  stage then repaired again on its own view.
- Hold repair had only ``BUFx2`` and ``BUFx4``: the platform's pattern
  ``*xp*`` bars the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (about 10 to
  36 ps at FF, against 11 ps for ``BUFx2``), so an input path needing 30 ps
  took three buffers.

We ran the tree and global route stages from one placement (commit 7e6e680)
in these variants. Hold buffers are the ``hold*`` cells after global route.

=======================================================  =======  =======  ==========  =========
Tree stage / global route stage                          Hold     Cells    Hold at FF  Setup
                                                         buffers                        at SS
=======================================================  =======  =======  ==========  =========
full repair / full first round, missed-only second       3,726    39,686   +7.0        +196.6
none / missed only, two rounds, whole route between      1,706    37,661   -0.1        +171.8
missed only / missed only, two rounds                    1,796    37,753   -5.5        +134.6
missed only, delay cells / the same                      1,140    37,096   -9.3        +183.1
none / missed only, delay cells, whole route between     1,143    37,098   +0.1        +196.4
none / missed only, delay cells, incremental routes      1,150    37,105   +5.1        +31.9
none / missed only, incremental routes                   1,706    37,661   +5.1        +170.9
none / as above with delay cells, setup kept >= 120 ps   1,153    37,108   +5.1        +171.8
none / as above with delay cells, setup kept >= 160 ps   1,151    37,106   +5.1        +183.6
=======================================================  =======  =======  ==========  =========

A round on the missed ends alone leaves nothing in hand, so the legalisation
and the whole new route after it took hold below zero again. With incremental
routes (``global_route -start_incremental``, ``-end_incremental``) the nets that
the round did not touch keep their routes, and one round met the margin. The
delay cells took a third of the buffers, but the repair then spent setup
slack freely: one path fell to +31.9 ps. Hold repair now keeps at least
160 ps of setup slack, the 120 ps target and 40 ps that routing may take back,
which cost no buffers.

The last variant, routed and extracted, read hold -0.2 ps at FF: the routed
estimate is within about 2 ps of the extraction on most paths, not on all. The
route stage now times the extracted routes and repairs the ends under the
margin in place, with the placed cells locked and only the changed nets routed
again, in up to three rounds. On run 18's layout it took two rounds, 44 cells
in all, and hold came to +5.2 ps at FF in the flow's extraction.

Taken into the flow (commit 8df4804): no hold repair at the tree stage; at
global route, missed ends only, delay cells allowed, setup kept at 160 ps,
rounds with incremental routes until the margin is met; the same on the
extracted routes. The 5 ps margin is unchanged. The variants ran on three or
four layout threads; the flow's eight-thread run of the last variant gave
the same figures.
