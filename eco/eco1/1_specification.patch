Priority issue in the specification and interface: the issue rule, result order,
index field and end of occasion.

diff --git a/doc/interface.rst b/doc/interface.rst
index 2103bde..9c3d90e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -81,7 +81,7 @@ in the fields below.
    ======  ==========  =========================================================
    7:0     bin         Coarse bin b, 0 to 138 (a bin of 139 to 255 is taken modulo 139)
    8       root        Root of the candidate, 0 or 1
-   9       priority    Detector's priority flag, returned in the result
+   9       priority    Detector's priority flag, issued first (section 4)
    10      last        Last beat of the occasion
    11      empty       The beat carries no candidate (valid only with last)
    ======  ==========  =========================================================
@@ -122,9 +122,18 @@ with last and then rises again.
 
 The block returns one result beat for each stored candidate, and one empty beat for an occasion
 that closed with no stored candidate. No beat leaves before the occasion's last bank write. Beats
-leave in the order in which their candidates were issued, which is arrival order. ``res_tlast``
-marks the last beat of the occasion. A beat waits in its register until it is accepted, and no round
-of jobs starts while it waits, so back-pressure stalls the lanes.
+leave in the order in which their candidates were issued, and the index field names the candidate
+of each beat. ``res_tlast`` marks the last beat of the occasion, whatever the issue order. A beat
+waits in its register until it is accepted, and no round of jobs starts while it waits, so
+back-pressure stalls the lanes.
+
+Each time a candidate starts, the block takes the first candidate with the priority flag among those
+stored and not yet started, or the first of them in arrival order where none is flagged. A candidate
+that has started keeps its place. A candidate whose beat is accepted on edge A takes part in every
+start from edge A + 3 on (specification, section 3), whether or not a round is running. A flagged
+candidate that arrives during evaluation is therefore issued behind every candidate that had
+started by then and ahead of every unflagged candidate that had not. All candidates stored before
+the first round are issued flagged first, each group in arrival order.
 
 The beat that would complete the occasion is held back until the occasion is closed, so that it can
 carry ``res_tlast``. If another candidate is stored while it waits, it leaves without ``res_tlast``.
@@ -139,7 +148,8 @@ The fields of a result beat are listed below.
    11:0     advance       Timing advance in sixteenths of a coarse bin, 0 to 2,223
    23:12    slope         Split-band phase slope, signed, in 1/4,096 of a turn
    28:24    index         Arrival index of the candidate among the occasion's stored
-                          candidates, 0 to 31 (dropped beats are not counted)
+                          candidates, 0 to 31 (dropped beats are not counted), whatever
+                          the issue order
    29       root          Root of the candidate
    30       priority      Priority flag of the candidate
    31       empty         The occasion had no candidate (every other field is zero)
@@ -307,10 +317,11 @@ The core moves through the three phases below, shown in ``STATUS.phase``.
 
 The occasion ends when the result beat with ``res_tlast`` is accepted. That beat is sent only after
 the occasion is closed (section 3) and every stored candidate has its result, so an occasion whose
-candidates come slowly keeps its banks. A candidate beat accepted after the beat with last belongs to
-the next occasion. Counted from the edge that accepts the beat with ``res_tlast``, the first
-candidate beat can be accepted on the second rising ``clk`` edge, and the first sample beat on the
-fourth if ``CONTROL.enable`` is set.
+candidates come slowly keeps its banks. It carries the candidate issued last, which need not be the
+last to arrive. A candidate beat accepted after the beat with last belongs to the next occasion.
+Counted from the edge that accepts the beat with ``res_tlast``, the first candidate beat can be
+accepted on the second rising ``clk`` edge, and the first sample beat on the fourth if
+``CONTROL.enable`` is set.
 
 7 Resets
 ========
diff --git a/doc/specification.rst b/doc/specification.rst
index 6769d6e..8ba4e86 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -181,12 +181,14 @@ All lanes start their jobs together, and in slot t lane j reads stream (t + j) m
 read by two lanes in one cycle. The bank address k is one broadcast value, and each lane's bank
 select is constant for a slot.
 
-The scheduler issues candidates in arrival order. Jobs are ordered as the 17 zoom jobs of a
-candidate, offsets -8 to 8, followed by its split-band job. A round takes the next LANES ready jobs
-in that order, lane 0 first, so a split-band job that waits for its peak lets the zoom jobs of the
-next candidate go ahead. Ready split-band jobs go out first, in the order of their candidates'
-store index. In the base design at most one of them is pending at a time. A lane with no job in a
-round gets zero step, tag, root and split. A round starts when
+The scheduler issues candidates that carry the priority flag ahead of those that do not, and each
+group in arrival order. A candidate starts in the round that takes its first zoom job and keeps its
+place from then on, so only candidates that have not started are reordered. Jobs are ordered as
+the 17 zoom jobs of a candidate, offsets -8 to 8, followed by its split-band job. A round takes the
+next LANES ready jobs in that order, lane 0 first, so a split-band job that waits for its peak lets
+the zoom jobs of the next candidate go ahead. Ready split-band jobs go out first. At most one of
+them is pending at a time, so the split-band jobs, and with them the result beats, follow the issue
+order. A lane with no job in a round gets zero step, tag, root and split. A round starts when
 
 - the phase is evaluation,
 - no result beat waits in the result register,
@@ -207,6 +209,11 @@ lanes), and a peak delays the next round likewise. A candidate that does not cha
 start moves nothing. Rounds otherwise follow each other without a gap. Each accumulator loads its
 first product in the cycle of the previous dump.
 
+A flagged candidate stored while a round runs is eligible from edge S + 2 like any other. The next
+round laid out after it puts its zoom jobs behind the remaining jobs of the candidates already
+started and ahead of every unflagged candidate that has not started. The order of the candidates
+does not change the number of rounds.
+
 32 candidates make 576 jobs. The first 575 fill ceil(575 / LANES) rounds, and the last split-band
 job needs one round of its own. The table below gives the resulting occasion length for each
 accepted lane count.
@@ -1040,21 +1047,31 @@ choice of spares and took no repair.
 9.1 Priority issue
 ------------------
 
-The candidate store keeps each candidate's priority flag, which the result beat returns. The next
-candidate to start is found by a find-first over an eligible vector, which in the base design holds
-the stored candidates not yet started. The chosen index is registered. The first change alters the
-eligible vector, in front of that register, and the cursor of the round layout (section 3). Result
-beats still leave in issue order, which is then no longer arrival order, and the index field names
-each beat's candidate. The occasion ends on the result beat with ``res_tlast`` (interface,
-section 6), whatever the issue order.
-
-Where the current candidate takes its last zoom job (m = 8) in the round's last lane, the changed
-cursor takes no next candidate in that round. The round ends with no current candidate
-(``plan_cur_valid`` clears and ``plan_next_used`` stays clear), so the next candidate is chosen, and
-marked started, by the round that takes its first zoom job. This part of the change lies in front of
-the data pins of those two registers and reads them, ``plan_lane`` and their existing next states.
-The base design marks that candidate started one round early, which does not show at its ports,
-because it issues in arrival order.
+The candidate store keeps each candidate's priority flag (candidate beat bit 9), which the result
+beat returns. The next candidate to start is found by a find-first over an eligible vector, and the
+chosen index is registered. In the base design the vector holds the stored candidates not yet
+started. The first change alters the eligible vector, in front of that register, and adds no
+flop::
+
+    eligible_base     = entry_valid & ~entry_started
+    eligible_priority = eligible_base & entry_priority
+    eligible          = |eligible_priority ? eligible_priority : eligible_base
+
+The find-first then takes the first flagged candidate in arrival order, or the first candidate
+where none is flagged, and a candidate is still valid to start whenever any is.
+
+The change also alters the cursor of the round layout (section 3). Where the current candidate
+takes its last zoom job (m = 8) in the round's last lane, the cursor takes no next candidate in that
+round. The round ends with no current candidate (``plan_cur_valid`` clears and ``plan_next_used``
+stays clear), so the next candidate is chosen, and marked started, by the round that takes its
+first zoom job. This part of the change lies in front of the data pins of those two registers and
+reads them, ``plan_lane`` and their existing next states. The base design marks that candidate
+started one round early, which does not show at its ports, because it issues in arrival order.
+
+Result beats still leave in issue order, which is then no longer arrival order, and the index field
+names each beat's candidate. The occasion ends on the result beat with ``res_tlast`` (interface,
+section 6), whatever the issue order, because the fit counts result beats against the stored
+candidates and does not read their index.
 
 9.2 Rounding and saturation
 ---------------------------
