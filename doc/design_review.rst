Maardu-ECMP design review
=========================

The plan was reviewed before design work, and again later by reading the plan
against the requirements. Each finding below gives the case that failed, how
serious it was, what the design does about it, and the testbench run or layout
run that covers it. Testbench runs are named by their ``+test=`` argument
(``make bench`` runs them all). Layout runs are those of ``runs/``.

Serious findings
----------------

======  =====================================================  ========  ==============================================  =========================================
id      failing case                                           severity  fix                                             covered by
======  =====================================================  ========  ==============================================  =========================================
DR-1    All lanes valid in every cycle left no idle bank       serious   Configuration reads take any cycle in which     run ``configuration``: reads and writes of
        group, so a configuration read of a member copy                  their macro is free, through their own          every copy under full traffic, each within
        never ran and every later packet stalled                         select into a read register; the word hold      a stated bound
                                                                         frees the macro of repeated words
DR-2    A small group lived in one macro of every copy, so     serious   Macro number from low index bits (member        run ``small_group``: all traffic on one
        no write to it could land at full rate                           [4:2], group [1])                               small group while it is rewritten
DR-3    Copies were written in different cycles, so a flow     serious   Pending register in every copy, loaded at one   run ``small_group``: one flow across a
        alternated between old and new next hops                         edge, with compare and bypass                   member rewrite changes once, at the stated
                                                                                                                         edge, on every lane
DR-4    The macro rows did not fit the outline beside the      serious   Outline derived from the macro rows, notch      placement run r03 (die computed by script
        west band and under the notch                                    40% by 45%, free area at 62% utilization        from the macro rows and the cell area) and
                                                                                                                         ``make check-floorplan`` in CI
DR-5    Far-tier SRAM clock pins were 85 to 169 um of          serious   Tiers face the spine and the tier boundary,     clock tree of runs r10 to r15: own check
        unbuffered wire from a buffer site                               with a placement island in every channel        ``check-clocks`` (SRAMs ahead, never over
                                                                                                                         10 ps behind) and sign-off clock slew
DR-6    A pair column carries about 680 nets to the spine,     serious   Signals also use M5 over the macros, strap      global routes of runs r10 to r15 and their
        more than the tracks of a narrow channel                         pitch set with that demand                      congestion maps: the mouths stayed clear;
                                                                                                                         overflow lay elsewhere (r10, r11)
DR-7    Member index and 250 um of wire shared one stage       serious   Member index registered in the lane (H7),       placement run r03: placed slack of the
                                                                         request register at the crossbar (H8); the      member index and request paths
                                                                         hash half is selected before H6 (r01)
DR-8    Headers in the first cycles after reset were           serious   Reset lags stated in edges; the first           run ``reset``: a header and a beat exactly
        dropped while the plan promised the first cycle                  accepting cycle is the third edge after         in the first accepting cycle, and one a
                                                                         ``rst_n`` is sampled high                       cycle earlier ignored
DR-9    A reset that cut a member write left data beats        serious   Check field in every header beat; error         run ``reset`` and run ``errors``: orphan
        that could execute as a valid write                              response and drop to ``last``                   beats after a reset get CHECK responses
                                                                                                                         and change nothing
======  =====================================================  ========  ==============================================  =========================================

Minor findings
--------------

======  =====================================================  ========  ==============================================  =========================================
id      failing case                                           severity  fix                                             covered by
======  =====================================================  ========  ==============================================  =========================================
DR-10   A header could match with an old locator length and    minor     Matched length travels with the header; the     run ``registers``: seed and locator writes
        shift with a new one; the seed was read at two stages            seed term is sampled once, at H5                under traffic against the stated edges
DR-11   Plain TCP or UDP hashed on destination and flow        minor     Ports at offset 0 for outer Next Header 6,      run ``parse``
        label only                                                       17 and 132
DR-12   With three lanes the pairing sent a lane to a bank     minor     Rotation modulo ``LANES``                       ``make lanes`` (the testbench at 2 and 3
        group that does not exist                                                                                        lanes), the crossbar unit test and
                                                                                                                         synthesis at 2 and 3 lanes (run r09)
DR-13   The kit's SRAM model ORs a write into the old word     minor     The project's macro models replace the word     run ``configuration``: rewrites with fewer
                                                                                                                         set bits
DR-14   The plan's macro power left out the SRAM views' own    minor     Both counted; straps sized for about 6.5 mA     sign-off power and drop, runs 2 and 3:
        1.345 pJ per clock edge                                          per member macro                                285 mW; drop 3.6 to 3.9%, over the 3%
                                                                                                                         limit, open in ``signoff/pending``
DR-15   The west band was too full before buffering            minor     CRC stage 2 and member index may spill into     placed density of run r03
                                                                         the spine; the band widens with the cells
DR-16   The outer Next Header is not among the listed          minor     None needed: the parser supplies it, as the     interface specification, section Ports
        header fields                                                    interface says
======  =====================================================  ========  ==============================================  =========================================

Cases from the second reading
-----------------------------

======  =====================================================  ========  ==============================================  =========================================
id      failing case                                           severity  fix                                             covered by
======  =====================================================  ========  ==============================================  =========================================
R2-1    A header that read a group entry just before a group   serious   A group write completes only when every copy    run ``small_group``: group moved off
        write still reached the member table up to nine                  has drained and 10 cycles have passed since     members 0 to 3, which are then rewritten
        cycles later, after a following member write had                 its load                                        at once under full traffic
        reused its old members for another group
R2-2    Traffic that read one word of a macro in every cycle   serious   Word hold per copy serves repeated words and    run ``configuration``: lane 0 on group 0
        left no cycle for a configuration read of another                frees the macro; a read still waiting after     while group 4 of copy 0 is read, and all
        word of that macro, and every later packet waited                64 cycles ends with BUSY                        lanes on one member while another word of
                                                                                                                         its macro is read and written
======  =====================================================  ========  ==============================================  =========================================
