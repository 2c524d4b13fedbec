Design review
=============

This table keeps the faults found in two reviews of the plan. Rows 1 to 11 come
from engineers who had no part in the plan and were given only the requirements
and the plan, rows 12 to 16 from a second review of the revised plan by
reading it, row 17 from the reference model's channel study, and row 18 from a
review of a proposed change to the clock tree by running both versions of it. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The two fit passes could not move either estimate. Residuals formed from
       adjacent-tone and cross-symbol products of derotated bins cancel the
       derotation, so pass 1 returned the coarse ramp, pass 2 returned zero and
       the CFO came from one closed-form product.
     - serious
     - Lanes sum derotated samples coherently, the combiner forms the CFO and
       timing residuals from those sums, and the CORDIC resolves both. The phase
       uses the true tone index.
     - Reference model channel study (``python3 model/channel_study.py``),
       ``test=single484``, ``test=mixed``
   * - 2
     - The lane took nine cycles from buffer address to accumulator against the
       seven allowed, with two complex multiplies in series.
     - serious
     - One complex multiply per sample and seven named stages.
     - Lane-latency assertion in ``fit_lane``, ``test=workload``
   * - 3
     - One result table served both banks. With back-to-back responses the next
       response's first user overwrote it about 140 cycles after the last tone,
       while firmware needs about 4.4 µs to read 36 words, so an entry could be
       read half old and half new.
     - serious
     - One table per bank, rewritten only after its bank is bound again. STATUS
       names the bank and count of the last completed response.
     - ``test=stalls``, ``test=regs``
   * - 4
     - The completion figure of 1,250 cycles overlapped a user's passes, which
       the user order forbids because pass 2 needs the angles of pass 1.
     - minor
     - Budget restated for serial users, now about 2,720 cycles against the
       3,000 allowed.
     - ``test=workload`` (``FIGURE completion_cycles``)
   * - 5
     - Pin channels of 60 µm with 20 µm halos left about 23,700 µm² for about
       428 scan flip-flops per bank (27,200 µm²) before delay and tie cells, so
       capture flip-flops would land far from their pins.
     - serious
     - Channels of at least 90 µm between facing macros, array about 675 µm
       tall.
     - Placement run (capture flip-flop distance, channel density)
   * - 6
     - SRAM input hold failed at the slow corner (A_DIN 1.06 ns) even with the
       planned 0.4 ns lead of the macro clocks, and that lead used most of the
       0.6 ns skew limit while the read had 1.28 ns of slack without it.
     - serious
     - No intended macro skew. Hold is repaired at both corners with about 1,000
       delay cells budgeted, and the bit masks are tied on.
     - Sign-off hold at the slow and fast corners
   * - 7
     - With ``res_ready`` low a user could start while one FIFO entry was free,
       and its result arrived after an earlier result had filled the FIFO, so a
       result was lost.
     - serious
     - A user starts only while STREAM_EN is 0 or the FIFO holds fewer than four
       results, and its result is written only while STREAM_EN is 0 or the FIFO
       has room.
     - ``test=stalls``, ``test=overrun``
   * - 8
     - Five complex multiplies per lane and the ingress and coarse multipliers
       made 56 real multipliers and about 38,000 cells before control, and the
       outline arithmetic gave 50.7% instead of 52%.
     - serious
     - One complex multiply per lane sample, three real multipliers per complex
       product, cells counted bottom up at the first synthesis and the outline
       derived from that count.
     - First synthesis cell count
   * - 9
     - The first fabric access after reset completed OKAY without effect,
       because a two-flop reset synchronizer kept the bridge in reset through its
       address phase.
     - serious
     - ``rst_fab_n`` is the fabric's HRESETn, released synchronously and used
       directly with recovery and removal timed.
     - ``test=fab_reset``, sign-off recovery and removal
   * - 10
     - A response with no users never freed its bank. With 18 users of 26 tones
       the last-tone flag rides on tone 244, which lies outside every RU and was
       dropped, so the fit never started.
     - serious
     - Framing is taken from the tag of every accepted tone before the RU
       lookup, and a bank without users is freed at its last tone.
     - ``test=empty``, ``test=workload``
   * - 11
     - A reset of one domain could tear a word that the other was sampling. The
       held address and data cleared while the core domain captured them, and a
       core reset could move an SRAM address inside its hold window during a
       write.
     - serious
     - Held bridge registers and SRAM address and data registers have no reset,
       and SRAM enables are reset synchronously.
     - ``test=core_reset``, ``test=fab_reset``
   * - 12
     - Long coherent sums cancel in two-path channels. For a 484-tone user with
       two equal paths 106 ns apart the channel changes sign every 121 tones, so
       each half-RU sum nearly vanishes and the timing residual is noise. A
       242-tone user at 212 ns fails the same way.
     - serious
     - Coherent sums over 13-tone segments, and a combiner that accumulates the
       conjugate products of adjacent segments and of the two symbols in each
       segment.
     - Reference model channel study, ``test=single484``, ``test=mixed``
   * - 13
     - After a short fabric reset the old access could corrupt or complete the
       new one. The core domain could still hold the acknowledge of the old
       access, which the bridge would take for the new one's, and the new
       address phase could change the held registers while the core domain
       copied them.
     - serious
     - A guard of 16 fabric cycles after release and then the acknowledge low
       before a new request, and address-phase registers separate from the held
       registers, which load only when the request rises.
     - ``test=fab_reset``
   * - 14
     - A response could bind an allocation that firmware had only half written.
     - serious
     - ALLOC_CTRL.VALID. Allocation writes are ignored while it is 1, and a
       response that starts while it is 0 is dropped with NO_ALLOC and its
       interrupt.
     - ``test=regs``
   * - 15
     - After a core reset in the middle of a response, the ingress could resume
       on the remaining tones and fit symbol-0 words left from the cut response.
     - serious
     - A response starts only at tone -244 of symbol 0, and every tone before it
       is discarded.
     - ``test=core_reset``, ``test=disorder``
   * - 16
     - Core port delays did not count the neighbours' clock insertion delay.
       The FFT and demodulator registers are clocked at this block's insertion
       delay, so against the clock at the port the inputs were timed up to
       2.7 ns optimistic and the outputs as much pessimistic.
     - serious
     - Port budgets are counted from the mean clock arrival at the registers
       (``at_mean_arrival``), which after the tree is the insertion delay that
       the neighbours balance to. The integration notes in *ULSYNC interface*
       state this.
     - Sign-off timing of the port budgets
   * - 17
     - With 13-tone segments the second pass does not improve on the first. The
       coarse ramp already lies well inside the range of the segment fit, so
       pass 1 converges and pass 2 reuses the same samples and noise. In the
       channel study pass 2 was better in 0 of 33 timing cells and worse in 6
       (two paths up to 200 ns apart, 106 to 484 tones, 10 and 20 dB), and better
       in 2 of 33 CFO cells.
     - minor
     - None in the RTL. Pass 2 measures again the residual that pass 1 has
       removed, and the CFO of pass 1 is already at its bound, so no pass over
       the same symbols can refine it. Products of segments half an RU apart cut
       the timing error 1.4 to 3.5 times on flat channels but raised it 5 to 10
       times on two-path channels. A two-lag second pass in the reference model
       refines timing in 14 of 33 cells, worsens none and keeps the CFO
       (specification, section Cause, and a two-lag second pass). It would take
       about 2,300 cells and is not in the RTL, so the item stays open in the
       sign-off pending list.
     - Reference model channel study (``python3 model/channel_study.py``, with
       ``--diagnose`` and ``--second-pass two-lag``)
   * - 18
     - Cloning the large clock gates into the leaf regions, a change to the
       clock-tree script. The lane enable then fanned out to 16 copies over
       1.36 by 1.01 mm, and the copies were clocked at 1.2 to 1.4 ns rather
       than about 2 ns. After repair, the worst lane enable fell from +2.04 to
       +0.52 ns at the tree stage, and at global route lane 1 fell from +0.79
       to -0.54 ns. The copies' taps sit one gate delay below the main taps,
       so balancing made every tap about 0.2 ns later (slow insertion 2.41 to
       2.62 ns on placement estimates) and each small gate's enable lost the
       same time (-0.58 to -0.83 ns).
     - serious
     - Not adopted. The large gates keep their own H-trees. The 3.67 ns miss
       that prompted the change was measured before the lane gates were
       enabled by a registered copy of the issue state. On the current RTL
       the lane enable misses by 0.59 ns at global route, which the stage's
       setup repair covers.
     - Tree and global-route trials of both scripts on the placement of the
       RTL after the freeze (as run p15), ``make clock-report``
