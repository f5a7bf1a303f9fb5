--- a/tests/README.rst
+++ b/tests/README.rst
@@ -36,8 +36,11 @@
 resets          core reset, fabric reset and both in mid-traffic, at the shortest length, then
                 a core reset in every cycle from the dispatch of a program's first store to
                 the first beat of its last store, each followed by the program again
-ahb_reset       a reset in every cycle of an AHB access to a core-domain register
-bist            March C- on all backgrounds, refused starts, reset during a march
+ahb_reset       a reset in every cycle of an AHB access to a core-domain register, and the
+                first access to ``MARCH2`` in every fabric cycle of the table push
+bist            the march table read back and run after power-up and after each kind of
+                reset in mid-traffic, in a march and in a table write, then March C- on all
+                backgrounds, refused starts, reset during a march
 illegal         dropped encodings, misaligned strided accesses, refused AHB accesses
 models          programs and counterexamples of the two protocol models
 hazards         hazards under freeze, memory order at line boundaries, loads started on the idle
@@ -221,6 +224,49 @@
 ``3120`` is due) and never finishes, and the store unit's assertion on consecutive beats fires as
 well. Every other run passes with that fault.
 
+March table across resets
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+A core reset sets the read-back copy of the march table to March C- and then writes the same table
+to the lanes, so that after any reset the words read over AHB are the table that the next BIST
+runs. The lanes' tables cannot be read, so the bench tells which table ran by the length of a march
+on one background, 64 cycles for each operation up to the last element and 6 more. March C- has 10
+operations (646 cycles), the bench's short table 6 (390 cycles) and its long table, which uses all
+16 elements, 32 (2054 cycles). A table read back is run without writing it again, and the march
+must take its length, within the window of the other BIST checks (4 cycles short to 40 long), and
+pass if each of its reads follows a write of the same polarity.
+
+March C- itself ends at element 5, so words 6 to 15 of the lanes never run in it. After power-up
+and after each core reset in mid-traffic the bench therefore also clears ``MARCH5``, which turns the
+last element into a plain r0 and lets the march run on through the pushed words, ten more r0
+elements. That march has 20 operations (1286 cycles) and passes, while a stale word would change
+its length or fail it. The short table differs from March C- in every word up to element 5, and a
+mix of the two fails.
+
+The bist run starts with these checks at power-up. It then writes the short table and asserts the
+core reset alone and then both resets, each at the shortest length, in mid-traffic, 200 cycles
+into a march, and in each of 24 core cycles of a write of ``MARCH2``. The fabric reset alone
+follows with the long table, which must survive it and still be what runs. A march that is running
+at a fabric reset ends at the long table's length, and a table write during it is still refused.
+A write of ``MARCH2`` that a reset meets may take effect or not, but the words read back and the
+lanes' march must agree. A write answered ERROR must not show, and under the fabric reset alone a
+write answered OKAY must. After the resets in mid-traffic and in a march, the first access is a
+read of ``MARCH2`` at the sixth fabric edge, early in the push, and is checked as below.
+
+The ahb_reset run makes the first access after a core reset, alone and with the fabric reset, a
+read or a write of ``MARCH2`` whose address phase falls on each fabric edge from the first after
+the release to the 25th, past the end of the push. An OKAY must come 32 core cycles or more after
+the release, a read must give March C-'s word, and a write must show in the table read back and in
+the march. ERROR is allowed up to the fourth edge, where release 1.2 gives it too while the release
+reaches the fabric side. With both resets the sweep starts at the third edge, because the slave
+takes no transfer in the first two cycles after a fabric reset. The run ends with core resets 4, 17
+and 30 cycles into the push of another.
+
+On the patched RTL the first OKAY comes 43 core cycles after the release. No write of ``MARCH2``
+that a core reset meets takes effect, and under the fabric reset alone 16 of 24 do. Both runs fail
+on the RTL of release 1.2 with ``march table read-back miss`` (``make eco-bench-bad``), because its
+copy reads 0 after a core reset while the lanes keep the bench's table.
+
 Lane width
 ~~~~~~~~~~
 
