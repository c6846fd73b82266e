Run review-1: sampled checks drawn again
========================================

Sign-off's ``drc`` judges a sample of the die's 10 um windows (36 of the
partition's 75, 225 of the top's 1,122), and its mutant check one draw of 30
mutants over all modules and 20 in control logic. On the final layouts of
the closing run make-signoff-4 we ran both checks again with other seeds:
``--only drc,mutants --seed 2`` on the partition, and with seeds 2 and 3 on
the top, each with its own output folder. The runs used the working build
folder, whose routed DEF and GDS of both levels are byte for byte those of
make-signoff-4 (the partition's also those of make-signoff-3), and the
bench of bench-4.

DRC
---

No window of any draw holds a marker outside the rules that stock blocks
break too, so every draw passed. The markers by rule, as the deck's
``violations.txt`` lists them (none of these rules is judged):

.. list-table::
   :header-rows: 1

   * - Rule
     - Partition, default draw
     - Partition, seed 2
     - Top, default draw
     - Top, seed 2
     - Top, seed 3
   * - Windows judged
     - 36 of 75
     - 36 of 75
     - 225 of 1,122
     - 225 of 1,122
     - 225 of 1,122
   * - ``V5.M6.AUX.2``
     - 5,261
     - 6,341
     - 52,229
     - 52,959
     - 50,730
   * - ``V4.M5.AUX.2``
     - 3,730
     - 3,828
     - 25,988
     - 25,746
     - 26,113
   * - ``V2.M3.AUX.2``
     - 1,865
     - 1,914
     - 11,876
     - 12,007
     - 11,975
   * - ``M1.S.2``
     - 2,167
     - 2,200
     - 8,028
     - 9,015
     - 8,674
   * - ``LIG.S.4-5``
     - 2,168
     - 2,192
     - 8,023
     - 9,021
     - 8,664
   * - ``M4.S.5``
     - 1,259
     - 1,589
     - 7,661
     - 7,677
     - 7,442
   * - ``V7.M8.AUX.2``
     - 0
     - 0
     - 4,436
     - 6,444
     - 3,970
   * - ``M5.S.5``
     - 352
     - 418
     - 2,953
     - 3,057
     - 2,865
   * - ``V6.M7.AUX.2``
     - 2,744
     - 2,604
     - 1,086
     - 1,894
     - 1,030
   * - ``GATE.S.1``
     - 0
     - 0
     - 220
     - 209
     - 154
   * - ``V0.S.1``
     - 17
     - 70
     - 75
     - 46
     - 40
   * - ``LIG.LISD.S.7``
     - 0
     - 0
     - 76
     - 40
     - 16
   * - ``M4.S.3``, ``M4.S.4``
     - 11, 11
     - 11, 9
     - 58, 46
     - 63, 55
     - 56, 48
   * - Judged markers
     - 0
     - 0
     - 0
     - 0
     - 0

``V6.S.1-2-3``, the rule that the grid's via arrays broke before place-4,
has no marker in any draw.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - Partition, default (signoff-slice-9)
     - 30 of 30
     - 18 of 20
     - 90, 98
   * - Partition, seed 2
     - 29 of 30
     - 18 of 20
     - 11, 98, 108
   * - Top, default (signoff-top-10)
     - 30 of 30
     - 18 of 20
     - 100, 106
   * - Top, seed 2
     - 24 of 30, under the 85% asked for
     - 18 of 20
     - 1, 6, 8, 19, 24, 27; 97, 99
   * - Top, seed 3
     - 24 of 30, under the 85% asked for
     - 18 of 20
     - 4, 18, 24, 25, 29, 30; 96, 106

The numbers are those of each draw, so equal numbers in two draws name
different mutants. Each survivor was made by hand in a copy of the RTL and
read (record bench-5). The bench now kills top 6, 27 and 24 and partition
11 of seed 2, so that the top's seed-2 draw catches 27 of 30 and the
partition's 30 of 30, and the default draw still 30 of 30. The others of
seed 2 have no test, for the reasons that *Yser-TQR verification* gives
under Known gaps. A second sticky-tie matrix in ``test=edge`` kills top 24,
25 and 30 of seed 3, so that the top's seed-3 draw catches 27 of 30 with
the bench of bench-6, and the default and seed-2 draws keep 30 and 27 of 30
(record bench-6). The other five of seed 3 have no test, for the reasons
given under Known gaps as well.

Lines from the reports::

    top, seed 2:  FAIL  mutants  1 of 2 items passed, 3157 s
                  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    top, seed 3:  FAIL  mutants  1 of 2 items passed, 5844 s
                  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    partition, seed 2:  PASS  drc  3 of 3 items passed, 1061 s
                        note: the deck ran on 36 of the die's 75 windows; --seed draws others
    top, seed 2:  PASS  drc  3 of 3 items passed, 7342 s
                  note: 128233 markers lie in 14 rules that stock blocks break too, and are not judged
    top, seed 3:  PASS  drc  3 of 3 items passed, 9250 s
                  note: 121777 markers lie in 14 rules that stock blocks break too, and are not judged
