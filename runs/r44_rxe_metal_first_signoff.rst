r44 first whole sign-off of rxe_metal, stopped at the port check
================================================================

``make LEVEL=rxe_metal signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 4c109d3 with an empty build folder.
It rebuilt the 1.5 start layout with the digest of run r42, and the change gave the same final DEF as the main checkout (``0a9a47a8907ed3d7...``).

Every check that had ended before the run was stopped passed but one::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  crossings    7 of 7 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 324 s
    PASS  frozen       11 of 11 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 386 s
    PASS  lvs          7 of 7 items passed, 490 s
    PASS  rtl          7 of 7 items passed, 547 s
    FAIL  electrical   12 of 13 items passed, 556 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: rep_ready, rst_n
    PASS  slack        36 of 36 items passed, 558 s
    PASS  drc          3 of 3 items passed, 794 s
    PASS  ir           2 of 2 items passed, 929 s

The edit had put the NAND2 of ``rep_ready`` on the port itself, in place of the hold buffers, and the NAND2 of ``in_ready`` on the ``rst_n`` pin, while the BUFx4 took only the far loads.
The edit of commit 23cb564 moves ``rep_ready``'s input buffer up to the port with the gates behind it, and hangs the near load of ``rst_n`` on a spare ``BUFx2``, so that both ports meet a buffer first (run r43 gives its figures).

The run was stopped after the IR check, with routing, antennas, clocks, goals and the record not yet judged, since the layout had to change, and it was started again on the new layout (run r45).
The own checks did not run.
