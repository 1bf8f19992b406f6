Register block resets and the L2 request rate
=============================================

Four faults were seen at the unit's ports and mended in ee21d8e. Each has a bench case that
fails on the RTL before that commit (96c9f6f) and passes on it. The twelve runs stay twelve,
because sign-off takes at most twelve, so each case closes the run it belongs to. The old RTL
was built with the new bench in a folder of its own.

Commit lost at a core reset
---------------------------

A core reset clears ``commit_ack``, the commit controller and every slot enable. When it
reached the core after the slot had been copied, while the ``hclk`` side had already seen the
acknowledge and lowered ``commit_req``, the acknowledge's fall looked like the end of the
handshake. Busy cleared and the slot stayed disabled. The register block now keeps busy for
one ``hclk`` cycle past the synchronized acknowledge's fall. If it sees the core-in-reset level
while the acknowledge is high, or in that cycle, it raises ``commit_req`` again once the
acknowledge has fallen, and the commit runs after the reset.

The case in ``test=core_reset`` times a reference commit (298 ns from the COMMIT write to busy
clear), then asserts ``rst_n`` at 32 points one ``clk`` cycle apart over the last 30 ns, reads
STATUS in every ``hclk`` cycle and loads a tile of the slot after each reset.

.. code-block:: text

   96c9f6f  rst_n 13.2 ns before the end of a commit: STATUS reads 00000006 in the core reset
            after 00000007, with the commit pending (and the load of the slot gets ERROR)
   ee21d8e  pass: 20 resets found the commit pending, 12 found it complete

A commit whose busy clears just before the reset shows in STATUS cannot be told at the ports
from one that finished, so the case does not flag that point.

core_reset_seen after both resets
---------------------------------

The branch for both resets cleared ``reset_seen`` with priority over its set. When the core
left reset before ``hrst_n`` rose, no later cycle set the bit. That branch now sets it. The case
releases ``hrst_n`` 0 to 40 ``clk`` cycles after ``rst_n`` in steps of two. On 96c9f6f STATUS
read 0x0 for every delay of 14 or more, and on ee21d8e 0x2 for all 21.

Writes cut by hrst_n
--------------------

A write's data phase ending at an edge where ``hrst_n`` was already low still wrote its
register, because the write strobes had no ``hrst_n`` term. They are now gated by it. The case
in ``test=ahb_reset`` cuts 22 staging writes and 6 COMMIT writes, ``hrst_n`` falling 0.1 to
1.7 ns before the edge. On 96c9f6f every staging write took effect and every COMMIT started a
commit. On ee21d8e nothing changed, and a later uncut COMMIT binds the slot.

L2 request rate of one slice
----------------------------

The case closing ``test=resident`` sends 40 missing loads of raw tiles (ten data beats each)
to each of one, two and four slices, with L2 answering every read after two cycles and a
credit granted in every cycle, and the same with stores that evict dirty tiles. It fails below
45% of cycles with one slice and 90% with two or four. Four limits were found in turn, each
once the one before had been lifted. The middle rows are intermediate states of the RTL,
which were not committed.

.. list-table:: L2 port busy, loads (write-backs), one / two / four slices
   :header-rows: 1

   * - RTL
     - Loads
     - Write-backs
   * - 96c9f6f
     - 24.9 / 49.7 / 99.3%
     - 15.0 / 29.7 / 57.7%
   * - credit loop of four registers
     - 30.4 / 60.8 / 99.4%
     - 18.6 / 36.9 / 70.3%
   * - and eight fill slots
     - 36.5 / 73.0 / 99.4%
     - 18.6 / 36.9 / 70.3%
   * - and back-to-back writer beats and tile commands (ee21d8e)
     - 49.4 / 98.5 / 99.4%
     - 18.6 / 36.9 / 70.3%

- Credit loop. The arbiter returned a credit when the request reached its address stage, two
  cycles after the pick, the slice spent a credit a cycle after its port register took it, and
  the top's port register sat ahead of the queue, so a pick came back as a new entry after eight
  cycles. The credit now goes back at the pick, the slice spends it in the cycle its port
  register holds it, and the queue entries are the slice's port registers. The entry is read on
  the third edge after the pick and written on the fourth at the earliest. The free entry under
  the write pointer is clocked on every edge, which keeps slice outputs off the gate enables.
- Fill slots. A read holds its slot for about 13 cycles, so four slots allowed about 30%. The
  fill engine now has eight, and the writer's data comes through a one-hot select.
- Writer and commands. The writer spent an idle cycle between beats, two cycles a depth row,
  and the fill engine took its next tile a cycle after the last read. A raw or clear beat now
  follows the last write of the one before, and a tile is taken once its predecessor's last
  read has gone.
- Plane beats. With beats following each other, a plane beat waited for an idle writer behind
  runs of clear beats, and the power virus's expansion fell from 91% to 85%. A plane beat that
  can go is now taken first.

The eighth slot made the writer's slot decode one level deeper, and the slice's global route
on that state read -71.6 ps (-9.5 ps with four slots), from ``writer_slot`` through the
beat's kind, a slot field chosen by it, into bank 1's write data:

.. code-block:: text

   Startpoint: u_fill.writer_slot[0]$_DFFE_PP_
   Endpoint: u_tile_buffer.u_bank1.u_ram
     454.6 v u_fill.writer_slot[0]$_DFFE_PP_/QN
     544.5 v u_fill._29608_/Y (OA222x2_ASAP7_75t_SL)
     ...
    1271.8 v u_tile_buffer.u_bank1.u_ram/wd_in[117] (fakeram7_64x256)
                             -71.6   slack (VIOLATED)

The writer now takes the beat's kind, entry, row and clear flags into registers of its own
when it takes the slot, so only the one-hot data select lies ahead of the write data.

The writer's registered fields took that path away, and the global route of ea1b916 read
-54.0 ps from the decompressor's busy flag through the plane-first pick into the
decompressor's issue clock gate enable. In b3c764f the lowest full plane slot and the lowest
full data slot are chosen from the slot states alone, and the busy flag only gates the start.

.. list-table:: Slice to global routing, slice flow unchanged, eight threads
   :header-rows: 1

   * - RTL
     - Cells synthesized
     - cts WNS (ps)
     - grt WNS / TNS (ps)
     - Worst path at grt
   * - credit change, four slots (not committed)
     - 48,829
     - +2.6
     - -9.5 / -49
     - decompressor slope registers
   * - ee21d8e (eight slots, writer decoding its slot)
     - 52,135
     - +8.7
     - -71.6 / -11,206
     - writer_slot into bank 1 write data
   * - ea1b916
     - 52,402
     - -11.8
     - -54.0 / -7,706
     - decompressor busy into its issue gate enable
   * - b3c764f
     - 52,366
     - -25.8
     - -39.8 / -980
     - input queue head_depth_mask into the tile buffer's take registers

The global route of b3c764f has no overflow (M2 49.4%, M3 55.9% used) and reads +8.8 ps of
hold. Its worst paths no longer pass through the fill engine. They run from the input queue's
head depth mask into the tile buffer's take registers, a path of every earlier pass that the
larger fill engine now lengthens. The run stopped after global routing. The same build was
routed and signed off later (Slice routing, eighth pass), and the ninth pass laid the RTL out
on the frozen outline (Slice routing, ninth pass). The release run of 28d1d1d read
-23.3 ps at the same stage.

Write-backs are not changed. The write-back engine reads one row at a time, two cycles for a
depth beat, and the miss sequencer handles one victim at a time (specification, Power virus),
so one slice writes back at 18.6% of the port.

Guard checks seen to fail
-------------------------

Each new case has checks that it actually exercised what it was written for. Each was seen to
fail once on a bad input, in a scratch copy of the bench at 49f42ec that was not committed:
five lines, each active under a plusarg of its own, broke one case's stimulus or the design's
busy, and each run used the bench program built from that copy.

.. code-block:: text

   bad input (plusarg)                          run                 first message, verdict
   no full stores before the evicting ones      test=resident       40 stores to clear tiles wrote back
     (sab_clean)                                                    240 beats, so not every store evicted
                                                                    a dirty tile; BENCH FAIL, 3 mismatches
   rst_n never lowered in the sweep             test=core_reset     STATUS never showed the core in reset
     (sab_noreset)                                                  during a core reset; BENCH FAIL
   sweep moved after the end of the commit      test=core_reset     the core reset sweep did not cross the
     (sab_late)                                                     end of the commit; BENCH FAIL, 1 mismatch
   register block busy forced to 1 (sab_busy)   test=core_reset     STATUS.busy never cleared after a commit
                                                                    with a core reset; BENCH FAIL
   back-to-back STATUS reads with HSIZE of      test=core_reset     AHB read of 034 in back-to-back reads got
     16 bits (sab_err)                                              an ERROR response; BENCH FAIL

The sweep's blind point, a commit whose busy clears just before the reset shows in STATUS,
stays: no check covers it.

Power virus
-----------

``make bench`` on ee21d8e, 12 of 12 runs passing (the same figures on ea1b916 and b3c764f):

.. code-block:: text

   FIGURE virus_expand_pct 91
   FIGURE virus_l2_pct 28
   FIGURE virus_writeback_pct 19
   FIGURE virus_response_pct 45
   FIGURE cycles 24642
   virus check: OPEN, 2 of 5 figures missed, listed in signoff/pending

The workload of badfe0c read 92 / 28 / 19 / 46 on the RTL before. The L2 port and write-back
figures stay open, for the reasons in the Power virus record. Power and IR have not yet been
run on this activity.

Checks in make signoff
----------------------

``make signoff`` now runs ``xcheck-netlist`` and ``vt-share-final`` after the other checks
(8cdd9fd). vt-share-final fails on a level over 32% SLVT, as it did on a two-cell netlist with
one SLVT cell (50%), and on a missing netlist. Neither has yet run on final netlists of
ee21d8e. ``make xcheck`` and ``make prove`` pass on the RTL.
