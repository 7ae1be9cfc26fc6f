Protocol model of the elastic buffer and aligner
------------------------------------------------

The elastic buffers, the marker hunt and the resynchronization after a reset are described by a Murphi model (model/elastic_buffer.m), checked with Rumur. ``make model`` runs scripts/run_model.sh, which generates the verifier, compiles it with ``-O2 -mcx16`` and fails on any error, any deadlock, a missing state count or a run longer than five minutes. The full model does not finish within that limit, so the script checks it in three configurations, each in a separate run of at most five minutes on four threads. It then checks three variants, each with one protection removed (the hunt window, the extra write pointer register, the minimum lane reset length). Every part is run even after a failure, and ``make model`` exits with 0 only when every configuration passes and every variant fails.

Model size
~~~~~~~~~~

The model keeps the structure of the design at the smallest size at which the hunt, the window and the resets can collide.

================================  ==============  ================
Quantity                          Design          Model
================================  ==============  ================
Lanes                             4               2 (lane 0 leads)
Buffer entries                    16              8
Pointer width (Gray and binary)   5               4
Lane-to-lane skew                 0 to 6 words    0 to 1 word
Hunt window                       8 words         3 words
Multiframe                        more than 16    9 words
Minimum lane reset                2 core edges    2 core edges
================================  ==============  ================

The window is the skew plus two words, as in the design. A buffer of 4 entries is too small for this protocol (see Findings), so 8 entries is the smallest size used.

Each lane clock edge writes one word, and two or three core edges fall between consecutive edges of one lane. The edges of the two lanes alternate, so their relative phase is free but their skew stays constant, as for lanes that share one frequency. The marker phase, the skew and the clock order are chosen freely in the start state, and every hunt starts at whatever phase the stream has reached when the last reset or resynchronization request ends.

A Gray pointer bit that toggled since the previous core edge can be captured old or new by the first synchronizer stage, independently for each bit. The same holds for the lane reset seen by the core and for the release of every reset synchronizer. The core holds the synchronized write pointer in two stages and one further register on the decoded binary value, and it derives occupancy from that register.

Every word carries its sample index modulo twice the multiframe (18 values, 10 in the lagging lane reset configuration). This exceeds the largest possible difference between the indices at the two heads, so a group that pairs different multiframes is always detected. An entry that holds no live word is undefined in the model.

Properties
~~~~~~~~~~

===============  ==============================================================================
Property         Rule checked
===============  ==============================================================================
Ownership        A word is read (hunt or release) only from an entry that holds a live word, and a lane writes only into an entry whose word has been read or abandoned.
Data             Every released group holds words of one sample index from every lane.
Order            The words of a lane are read in the order written. The first read after the core clears the lane is exempt.
Occupancy        The occupancy seen by the core never exceeds the buffer size.
Progress         From every reachable state, once no further reset or resynchronization request is asserted, the hunt completes and a group is released.
===============  ==============================================================================

A stale word is one written before a reset and still in an entry when the core clears the lane. Such entries are undefined at the clear, so releasing one breaks the ownership rule. A repeated word breaks either the ownership rule or the order rule.

State reductions
~~~~~~~~~~~~~~~~

Three reductions apply to every configuration and leave the checked behaviour unchanged.

* Tags are kept below the multiframe length on lane 0. Adding one multiframe to every tag changes neither the markers nor the pairing check, so the two tag phases are one state.
* A lane that is settled (no reset in flight on either side, and both synchronizers released and present) is kept relative to its read pointer. While no reset is in flight the write pointer moves by one Gray bit per word, so nothing in the model depends on its absolute value. A lane that can never be reset on its own is therefore exact under this rotation.
* The rule that stops further resets (used by the progress check) is left out of the safety runs, because it only removes successors.

For a lane that can be reset on its own the absolute pointer matters at the reset, because the Gray code then jumps to zero in front of a running synchronizer. The model chooses the absolute value freely (all 16) at the moment the reset is asserted on a settled lane, except in the lagging lane reset configuration, where it is fixed (see Configurations). This allows every reset jump that a run can reach, and some that it cannot reach at that tag phase, so it can only add errors.

Configurations
~~~~~~~~~~~~~~

==================  ===============================================  ==============================================================
Configuration       Resets and requests after power-up               Left out
==================  ===============================================  ==============================================================
lagging_lane_reset  one reset of lane 1, asserted while the aligner  resets of lane 0, core reset, resync requests, progress
                    is aligned, from the write pointer whose Gray    check, skew, a second lane reset, a lane reset during the
                    code has every bit set, skew 0, window 2,        hunt or the window, the other 15 absolute write pointers at
                    multiframe 5 and tags modulo 10                  the reset
core_reset          core reset at any step, resync requests          lane resets, progress check
power_up            none                                             every reset after power-up, resync requests
==================  ===============================================  ==============================================================

The cuts leave every rule of the protocol at the smallest size at which its requests collide. A lane reset of the lagging lane is the case in which the aligner must mask a lane, clear its synchronizers and rehunt against a lane that keeps streaming, and a reset of the leading lane differs from it only in the direction of the skew. The lagging lane reset configuration uses skew 0 with a window of 2, and a multiframe of 5, the smallest longer than twice the window. Tags modulo 10 still expose a group that pairs adjacent multiframes, because 10 exceeds the buffer size plus the skew. The lanes can still leave reset on different lane clock edges, so a hunt can still start between the markers of the two lanes. Two lanes in reset at once are not covered. The core reset clears both sides of every lane, so its collisions with the hunt and with resync requests are covered in the core reset configuration. The progress property is checked only from power-up, because Rumur proves liveness after the search, one state at a time, and did not finish for the reset configurations within the limit.

Even at skew 0 the lagging lane reset configuration ran past five minutes with more than 7 million states and no error, and most of those states lay between the assertion of a lane reset and the core's view of the release. Three further cuts, each a constant of the model, bring it to the figures given under Run figures.

One lane reset per run (SINGLE_LANE_RESET).
   After the reset the core clears the lane, lane 0 drains while lane 1 is absent, and the hunt restarts when the core sees lane 1 present again. Once the lane is settled it is rotated to its read pointer like any other settled lane, and the core state is that of a hunt that starts with the two lanes leaving reset on different edges, which is also how every hunt after power-up starts. A second reset asserted from there repeats the explored prefix up to pointer rotation. The argument is not complete: lane 0 can carry a backlog left by the drain, and the order check starts afresh on lane 1 only, so a post-reset state need not be one that power-up reaches. A second reset from such a state is not covered.

Reset asserted only while aligned (RESET_WHEN_ALIGNED).
   The aligner releases groups only in the aligned state, so this is the case in which a mixed capture of the cleared pointer can release a stale or unwritten word and break the pairing. The three timings that matter are all present, because the reset can be asserted on any core or lane edge of the release: before the write pointer has moved since the last core edge, while a changed bit is in the first synchronizer stage, and after the core has registered it. A reset during the hunt or the window is left out. In that case the core clears the hunt anyway when it sees the lane absent, and in the two or three edges before that the hunt can only hold or discard words of the lane. A hunt that reads an unwritten entry through a mixed capture in those edges is therefore not covered by this configuration.

One absolute write pointer at the reset (FULL_JUMP_ONLY).
   The pointer of the lane at the assertion is fixed to 10 (Gray 1111) instead of being chosen freely among all 16 values. The jump to zero then toggles every bit, so the first synchronizer stage can capture any of the 16 codes, which include every code that a jump from another pointer can produce and every apparent occupancy. What is left out is the position of the stale entries relative to entry 0, where the lane writes its first words after the release, for the other 15 pointer values.

Protocol as modelled
~~~~~~~~~~~~~~~~~~~~

The following points are not fixed by the interface description and were decided for the model. The RTL must follow them, or the model must be changed with it.

#. The aligner masks a lane in the same cycle in which lane_in_reset_core is high, using the synchronizer output directly. In the worst case the lane reset is captured one edge later than a mixed capture of the pointer that the reset cleared, and the extra register on the write pointer then delivers both in the same cycle. A registered copy of lane_in_reset_core would let the aligner act on the mixed pointer for one cycle.
#. While lane_in_reset_core is high, the core clears the two synchronizer stages, the extra register and the read pointer of that lane. The lane side can leave reset and write its first words before the core sees the release. These words are valid and are read in order afterwards, so the aligner must accept an occupancy step of more than one word when the clear ends.
#. While any lane is absent, the present lanes keep discarding their head word every cycle and hold no marker. A lane reset longer than the buffer would otherwise overflow the other lanes.
#. The window closes when the occupancy of the lane that opened it reaches the window length plus one while some lane does not yet hold a marker. In that cycle every holding lane discards its marker, and the lanes that do not hold discard nothing. A lane whose head shows a marker in the cycle of the close holds it in the next cycle, where it opens a new window.
#. The aligned state is entered in the cycle after all lanes hold a marker. The first group is released in the next cycle in which the release register is free and every lane holds a word.
#. A group whose marker bits disagree clears the aligned state and restarts the hunt. The model treats any such group as a data error, because it has already left the aligner when the check fires.
#. The words of a lane that is in reset but not yet masked by the core are still released. They were written before the reset, they are in order, and the other lanes release words of the same index with them.
#. A resync request is not asserted again before a group has been released since the previous one. Requests closer than one hunt keep the aligner holding its markers, so the buffers never drain.
#. A lane delivers at most one word every two core edges and never two such short gaps in a row. At a steady two edges per word the release (one group every two core cycles) has no margin to drain a backlog, and the design runs at 2.67 core cycles per word.
#. A lane reset must stay asserted across at least two core clock edges. A shorter pulse can be missed by the core while the lane side clears its write pointer, which moves several Gray bits at once in front of a running synchronizer.

Findings
~~~~~~~~

Without the hunt window the model loses a word. The shortest trace has skew 0 and a stream whose first word after power-up is sample 7, so the first marker is sample 9.

#. The core reset is released. The reset synchronizer of lane 0 releases on one lane clock edge and that of lane 1 on the next, because the release is captured late in lane 1.
#. Lane 0 stores samples 9, 10, 11 and onwards. Lane 1 is still in reset when sample 9 arrives and stores 10, 11 and onwards.
#. The hunt starts. Lane 0 shows marker 9 and holds it. Lane 1 discards every word, because its next marker is sample 18.
#. Lane 0 keeps writing behind its held marker and overwrites the marker entry with sample 17.

With the 16 entries of the design and a 32-word multiframe this ends in an overflow error and a restart. With a multiframe of 16 words or less the held marker would be paired with the next multiframe of lane 1. The window removes the fault, because lane 0 drops marker 9 after 3 further words and both lanes then hold marker 18. The trace also shows that a hunt can start between the markers of two lanes with no skew at all, because the lanes leave reset on different lane clock edges.

With 4 entries the model found a word overwritten before it was read, in plain streaming after power-up without any later reset. The write pointer reaches the core after two synchronizer stages and one register, the hunt then inspects one word per core cycle, and the lane keeps writing in the meantime. For the design the same sum gives at most 12 words in the leading lane at the close of a window of 8 (the marker, 8 words of window and up to 3 words in flight in the synchronizers), which fits in 16 entries.

Two further faults appeared only when resync requests were allowed at any rate and lanes could deliver a word every two core edges indefinitely. Each hunt leaves a backlog in the buffers that a release at exactly the write rate never removes, and a resync request after the backlog has reached seven words overflows the 8-entry buffer at the next hold (1,140,972 states, 16 s). Back-to-back requests that arrive just after each alignment keep the aligner holding, so the lanes overflow (2,101,387 states, 25 s). The model now limits both, as stated under Protocol as modelled. The design has a margin of one third between release rate and word rate, but the number of back-to-back resync requests that 16 entries tolerate has not been derived.

A version of the model that also carried the lane-side read pointer synchronizer and its overflow flag reported a lane-side overflow after power-up with 4 entries, because the lane sees the read pointer two lane edges late. That synchronizer and flag were removed to keep the model small, so the overflow flag is left to the testbench.

Bench tests
~~~~~~~~~~~

The trace above and the decisions give the following testbench cases.

* Uneven release after core reset. All lanes have skew 0. Lane clocks 0 to 2 are at phase 0 ns and lane clock 3 at 1 ns, and core_rst_n is released 0.5 ns after the rising edge of lane clocks 0 to 2, so that lane 3 leaves reset one lane clock edge later. The stream is placed so that the first word that lanes 0 to 2 store after the release carries lane_somf. The first released group must carry the markers of the following multiframe on every lane, the window-closed error bit must be set, and no overflow error may occur.
* Hunt between markers. Lane 0 leads lane 3 by six words, the multiframe is 32 words, and a resync request is written one word after the marker of lane 0 has been stored. The first group must hold the markers of one multiframe.
* Lane reset during release. Lane 2 alone is reset while its write pointer is 11 (Gray 01110), with lane_rst_n2 falling 0.5 ns before a core clock edge and held for exactly two core clock periods. No sample written to lane 2 before the reset may reach out_data after the resync, and every group must hold one sample index.
* Repeated resync. Resync requests are written at the fastest rate the register file allows, the first one after the first group of the previous resync, with lane 0 leading lane 3 by six words. No overflow error may occur.
* Core reset during release. core_rst_n alone is asserted for one core clock period, with lane 0 leading lane 3 by six words and lane clock phases of 0 ns and 19 ns. The checks are those of the lane reset case.

Run figures
~~~~~~~~~~~

All figures come from one run of ``make model`` on the present model, with four threads per part and the parts run one after another. The whole run took 345 s and exited with 0.

==================  ==================  =========  ===========  =======  ===============================================
Part                Configuration       States     Rules fired  Seconds  Result
==================  ==================  =========  ===========  =======  ===============================================
lagging_lane_reset  as listed above     2,621,158  5,226,700    127      no error
core_reset          as listed above     890,282    2,473,986    27       no error
power_up            as listed above     477,304    943,576      131      no error, progress proved
no_window           power_up            439,606    854,988      12       entry overwritten before it was read
no_extra_stage      lagging_lane_reset  175,975    274,725      6        core sees more words than the buffer holds
short_lane_reset    lagging_lane_reset  554,714    1,007,119    19       core sees more words than the buffer holds
==================  ==================  =========  ===========  =======  ===============================================

Every variant fails for the reason it is meant to expose. Without the window the trace found is the one under Findings (first word 7, skew 0, lane 1 released one lane edge late), and the write into the held marker entry is caught. Without the extra register, lane 1 is reset from pointer 10 while aligned, the first stage captures the mixed code 0010, and the aligner uses it in the cycle before it sees the lane absent, which gives an occupancy above the buffer size. With a lane reset of zero core edges, the reset of lane 1 is asserted and released before the core captures it (the core still sees the lane present), and the mixed code 0010 again reaches the occupancy. Both lane reset variants still fail under the three cuts of the lagging lane reset configuration.

Before the cuts the lagging lane reset configuration ran past 300 s with more than 6.9 million states at skew 0 and no error. With one lane reset per run alone it still ran past 300 s on four threads (6.49 million states). With one absolute pointer added it ran past 240 s on two threads (2.44 million states), and so did one absolute pointer without the bound on resets. The aligned-only restriction with all 16 pointers ran past 150 s on two threads (1.64 million states). Only the three cuts together finish. The guard of the reset rule was also reordered to test the cheap conditions before the pointer mask functions, and its effect on the run time was not measured on its own.

Limits of the model
~~~~~~~~~~~~~~~~~~~

The model has two lanes instead of four, so collisions among three or more lanes are not covered. The lane input register is left out, because it delays every lane by one word. The lane-side read pointer synchronizer, the overflow flag and the recovery after an overflow are left out. The pair sequencing of a group and the pipeline after release are not modelled. The ratio of core to lane clock is modelled as two or three core edges per lane word, which includes slow phase drift but not a stopped clock.
