--- a/model/khaki_mma_model.py
+++ b/model/khaki_mma_model.py
@@ -97,6 +97,11 @@
     return (4 * (row // 4) + 3 - col, row)
 
 
+def check_cycle(position, finish=0):
+    """Cycle in which the collector checks a result, counted from the finish of PE (0, 0)."""
+    return finish + drain_order(position)[0]
+
+
 def residue32(value):
     """Residue of a 32-bit two's-complement word as the collector forms it."""
     unsigned = value & MASK32
@@ -167,7 +172,8 @@
 
 
 class Engine:
-    """Command and register level model: no timing, exact values."""
+    """Command and register level model: exact values, and of the timing only the
+    drain order that the error log depends on."""
 
     def __init__(self):
         self.reset()
@@ -183,7 +189,10 @@
         self.log_valid = 0
         self.log_row = 0
         self.log_col = 0
+        self.log_slot = 0
         self.log_count = 0
+        self.in_drain = []
+        self.last_finish = None
         self.active = 0
 
     # Command port
@@ -208,7 +217,10 @@
                 self.wgt[wgt_buf][(wgt_addr + wgt_n) % DEPTH] = beat
                 wgt_n += 1
 
-    def compute(self, command):
+    def compute(self, command, follows=False):
+        """One block. With follows set the block starts at the start gap behind the
+        previous one, so their results drain together and the log takes the
+        mismatches of both in the order of the cycles in which they are checked."""
         act_buf = (command >> 59) & 1
         wgt_buf = (command >> 58) & 1
         k = ((command >> 50) & 0xFF) + 1
@@ -236,8 +248,15 @@
                     mismatches.append((i, j))
                 block[i][j] = value
         self.armed = {}
-        for row, col in sorted(mismatches, key=drain_order):
-            self._log_mismatch(row, col)
+        if follows and self.last_finish is not None:
+            finish = self.last_finish + max(k, 32)
+        else:
+            self._settle()
+            finish = 0
+        for row, col in mismatches:
+            self.in_drain.append((check_cycle((row, col), finish), row, col, slot))
+        self.in_drain.sort()
+        self.last_finish = finish
         self.slots[slot] = block
 
     def unload(self, command):
@@ -251,23 +270,43 @@
         self.slots[slot] = None
         return beats
 
-    def _log_mismatch(self, row, col):
-        if not self.log_valid:
-            self.log_valid = 1
-            self.log_row = row
-            self.log_col = col
-            self.log_count = 0
-        elif self.log_count < 255:
-            self.log_count += 1
+    # Error log
+
+    def _log_after(self, checks):
+        valid, row, col, slot, count = (self.log_valid, self.log_row, self.log_col,
+                                         self.log_slot, self.log_count)
+        for _, check_row, check_col, check_slot in checks:
+            if not valid:
+                valid, row, col, slot, count = 1, check_row, check_col, check_slot, 0
+            elif count < 255:
+                count += 1
+        return valid, row, col, slot, count
+
+    def _settle(self, before=None):
+        """Takes the mismatches still in the drain that are checked before that cycle."""
+        taken = [check for check in self.in_drain if before is None or check[0] < before]
+        self.in_drain = self.in_drain[len(taken):]
+        (self.log_valid, self.log_row, self.log_col, self.log_slot,
+         self.log_count) = self._log_after(taken)
+
+    def clear_log(self, at=None):
+        """A clear, or with at = (row, col) a clear in the cycle in which the collector
+        checks that result of the last block. Mismatches of that cycle start the new log."""
+        self._settle(None if at is None else check_cycle(at, self.last_finish))
+        self.log_valid = 0
+        self.log_row = 0
+        self.log_col = 0
+        self.log_slot = 0
+        self.log_count = 0
 
     # Registers
 
     def error_log(self):
-        return ((self.log_valid << 31) | (self.log_count << 12)
-                | (self.log_col << 4) | self.log_row)
+        valid, row, col, slot, count = self._log_after(self.in_drain)
+        return (valid << 31) | (count << 12) | (slot << 9) | (col << 4) | row
 
     def irq_fault(self):
-        return self.log_valid & self.control & 1
+        return (self.error_log() >> 31) & self.control & 1
 
     def ring_read(self, address):
         """Returns (error, data)."""
@@ -285,8 +324,8 @@
             return 1, 0
         return 0, values[address]
 
-    def ring_write(self, address, data):
-        """Returns the error bit of the answer."""
+    def ring_write(self, address, data, at=None):
+        """Returns the error bit of the answer. For a clear, at is as in clear_log."""
         data &= MASK32
         if address == REG_CONTROL:
             self.control = data & 1
@@ -301,10 +340,7 @@
                 self.armed[tile_of(row, col)] = (row, col, data & 0x1F)
         elif address == REG_ERROR_LOG:
             if data >> 31:
-                self.log_valid = 0
-                self.log_row = 0
-                self.log_col = 0
-                self.log_count = 0
+                self.clear_log(at)
         elif address == REG_ACTIVE:
             self.active = 0
         else:
@@ -316,9 +352,16 @@
 
 
 class Record:
+    """One block of a case. A record that follows runs at the start gap behind the
+    record before it, on the same buffers, and its arms are written between the two
+    blocks' completions. clear_at = (row, col) asks for a clear in the cycle in which
+    that result of the block is checked."""
+
     def __init__(self, k, act_seed, wgt_seed, act_kind=KIND_RANDOM, wgt_kind=KIND_RANDOM,
-                 arms=(), clear_log=False, irq_enable=False, bypass=(0, 0), bypass_late=False):
+                 arms=(), clear_log=False, irq_enable=False, bypass=(0, 0), bypass_late=False,
+                 slot=0, follows=False, clear_at=None):
         assert len(arms) <= ARMS
+        assert not (follows and (clear_log or bypass_late))
         self.k = k
         self.act_seed = act_seed
         self.wgt_seed = wgt_seed
@@ -329,10 +372,17 @@
         self.irq_enable = irq_enable
         self.bypass = bypass
         self.bypass_late = bypass_late
+        self.slot = slot
+        self.follows = follows
+        self.clear_at = clear_at
 
     def control_word(self):
         word = ((self.k - 1) & 0xFF) | (self.act_kind << 8) | (self.wgt_kind << 11)
         word |= int(self.bypass_late) << 14
+        word |= self.slot << 15
+        word |= int(self.follows) << 18
+        if self.clear_at:
+            word |= (1 << 19) | (self.clear_at[0] << 20) | (self.clear_at[1] << 24)
         word |= int(self.clear_log) << 29
         word |= int(self.irq_enable) << 30
         return word
@@ -366,8 +416,10 @@
 
     command = load_command(0, 1, 0, (k + 1) // 2, 0, 1, 0, k)
     engine.load(command, load_beats(command, act_words, wgt_words))
-    engine.compute(compute_command(0, 0, k, 0, 1, 1))
-    beats = engine.unload(unload_command(0))
+    engine.compute(compute_command(0, 0, k, record.slot, 1, 1), follows=record.follows)
+    if record.clear_at:
+        engine.ring_write(REG_ERROR_LOG, 1 << 31, at=record.clear_at)
+    beats = engine.unload(unload_command(record.slot))
 
     block = [[0] * COLS for _ in range(ROWS)]
     for b, beat in enumerate(beats):
@@ -474,9 +526,48 @@
     assert followed == set(range(16))
     for group in arms:
         assert all(row % 4 != group[-1][0] % 4 for row, _, _ in group[:-1])
-    return [Record(k, seeds.next(), seeds.next(), arms=group, clear_log=clear, irq_enable=irq,
-                   bypass=bypass_map(config), bypass_late=late)
-            for k, group, clear, irq, config, late in plan]
+    # Each result slot takes one of the eight logs that start afresh
+    slots = (5, 2, 7, 1, 0, 3, 6, 1, 4, 6, 5)
+    records = [Record(k, seeds.next(), seeds.next(), arms=group, clear_log=clear, irq_enable=irq,
+                      bypass=bypass_map(config), bypass_late=late, slot=slot)
+               for (k, group, clear, irq, config, late), slot in zip(plan, slots)]
+    return records + drain_records(seeds)
+
+
+def drain_records(seeds):
+    """Blocks whose log depends on the drain timing.
+
+    The first, a single flip at K = 20, lets the testbench time the others. In
+    each of the two pairs a short block follows a K = 20 block, so tile row 0
+    drains the later block while tile row 3 still drains the earlier one. In
+    the first pair both flips are checked in one cycle and the later block's
+    lower row is logged. In the second the later block's flip comes one cycle
+    after the earlier block's, which is logged while tile row 0 already drains
+    the later block. The last block flips results checked in three consecutive
+    cycles, with a clear in the middle one while the log holds an entry.
+    """
+    k = 20
+    timing = Record(k, seeds.next(), seeds.next(), arms=[(6, 12, seeds.next() % 32)],
+                    clear_log=True, irq_enable=True, slot=2)
+    records = [timing]
+    pairs = (((13, 0, 6), (43, 2, 31, 3), 0),
+             ((14, 0, 7), (32, 1, 19, 0), 1))
+    for (row, col, slot), (follower_k, follower_row, follower_col, follower_slot), later in pairs:
+        assert check_cycle((row, col)) + later == check_cycle((follower_row, follower_col),
+                                                             max(follower_k, 32))
+        act_seed, wgt_seed = seeds.next(), seeds.next()
+        records.append(Record(k, act_seed, wgt_seed, arms=[(row, col, seeds.next() % 32)],
+                              clear_log=True, irq_enable=True, slot=slot))
+        records.append(Record(follower_k, act_seed, wgt_seed,
+                              arms=[(follower_row, follower_col, seeds.next() % 32)],
+                              irq_enable=True, slot=follower_slot, follows=True))
+
+    train = [(9, 14), (5, 9), (1, 4)]
+    assert [check_cycle(position) for position in train] == [-3, -2, -1]
+    records.append(Record(k, seeds.next(), seeds.next(),
+                          arms=[(row, col, seeds.next() % 32) for row, col in train],
+                          irq_enable=True, slot=4, clear_at=train[1]))
+    return records
 
 
 def build_cases():
@@ -531,12 +622,13 @@
     cases['startup'] = startup
 
     cases['ring'] = [
-        Record(17, seeds.next(), seeds.next(), arms=[(11, 26, 9)], clear_log=True, irq_enable=True),
-        Record(9, seeds.next(), seeds.next(), arms=[(2, 3, 20)], irq_enable=True),
+        Record(17, seeds.next(), seeds.next(), arms=[(11, 26, 9)], clear_log=True, irq_enable=True,
+               slot=3),
+        Record(9, seeds.next(), seeds.next(), arms=[(2, 3, 20)], irq_enable=True, slot=6),
     ]
 
     cases['reset'] = [
-        Record(17, seeds.next(), seeds.next(), arms=[(4, 19, 3)], irq_enable=True),
+        Record(17, seeds.next(), seeds.next(), arms=[(4, 19, 3)], irq_enable=True, slot=6),
         Record(128, seeds.next(), seeds.next()),
         Record(256, seeds.next(), seeds.next()),
         Record(23, seeds.next(), seeds.next()),
--- a/tests/cases/inject.hex
+++ b/tests/cases/inject.hex
@@ -1,12 +1,12 @@
 // Generated by model/khaki_mma_model.py, do not edit.
-0000000b
+00000011
 0000020b
 0dfce8b6
 8da678a3
-60000010
+60028010
 00000000
 00000000
-80002155
+80002b55
 00000001
 0000003f
 80000000
@@ -526,10 +526,10 @@
 ffffb77f
 14f506ba
 306189cb
-60000008
+60010008
 00000000
 00000000
-80002182
+80002582
 00000001
 00000037
 8000029c
@@ -1049,10 +1049,10 @@
 00002c6b
 2a45c587
 cc58f35d
-20000004
+20038004
 00000000
 00000000
-800001ff
+80000fff
 00000000
 00000033
 80003fff
@@ -1572,10 +1572,10 @@
 7fffcd71
 945472c4
 5b930782
-40000002
+40008002
 00000000
 00000000
-800001ff
+80000fff
 00000001
 00000031
 00000000
@@ -2618,10 +2618,10 @@
 ffff5c5e
 1e155113
 32da0a08
-60000008
+60018008
 00000000
 00000000
-800021a4
+800027a4
 00000001
 00000037
 80001aff
@@ -3141,10 +3141,10 @@
 fffffdce
 00fd4b65
 9ba64a0d
-60000001
+60030001
 00000000
 00000000
-8000214f
+80002d4f
 00000001
 00000030
 800024fd
@@ -3664,10 +3664,10 @@
 00002b82
 0e1facbe
 8a8a3e3a
-6000003f
+6000803f
 0c0000d0
 f00ba800
-800021fb
+800023fb
 00000001
 0000006e
 80002fe2
@@ -4187,10 +4187,10 @@
 ffffab38
 64ee0b1c
 1436e29a
-60004008
+60024008
 eb8dafc9
 eb8dafc9
-80002134
+80002934
 00000001
 00000037
 800034f7
@@ -4710,10 +4710,10 @@
 fffff36a
 c4dd13a8
 b3ac3f7c
-40000000
+40030000
 eb8dafc9
 eb8dafc9
-80005134
+80005934
 00000001
 0000002f
 800032ec
@@ -5233,7 +5233,7 @@
 000007bc
 bc370efd
 e0f88129
-60000001
+60028001
 00000000
 00000000
 00000000
@@ -5754,3 +5754,3141 @@
 00002e82
 ffffff02
 00002a52
+eb66f1a7
+9f136ace
+60010013
+00000000
+00000000
+800004c6
+00000001
+00000042
+8000198b
+00000000
+00000000
+fffff3fe
+ffff9948
+00002790
+0000292d
+00002bc1
+0000622d
+ffffbb6e
+ffffa756
+00008122
+0000b64b
+000005e7
+ffff042c
+000079be
+00004259
+00009d58
+00015c91
+ffffe53a
+000012b0
+ffffee56
+0000c015
+ffffcada
+ffffced1
+00000043
+ffffc9f4
+ffff5cec
+0000169f
+000016c7
+000084a2
+ffffa4e7
+ffff7d7c
+0000afff
+ffffbe89
+000097de
+000057c6
+00004e5c
+ffffd3d8
+ffffc165
+ffff9f07
+ffffbae0
+ffffcbdd
+00004122
+ffffa44c
+000059ed
+00006c92
+ffffdb0d
+ffffda73
+ffffc9c8
+00009af3
+ffff30ee
+ffff6fc7
+ffffda57
+000079b0
+00003b46
+000062b4
+00003130
+ffffbe7d
+ffff98de
+00003c4a
+0000406b
+ffffe5d7
+fffff17c
+ffff5bb8
+0000a4a9
+ffffb2c7
+0000410f
+ffffda7d
+ffffd4d9
+0000536e
+0000090d
+000004aa
+ffff81b7
+00002e75
+00006858
+000088b3
+ffffa20e
+0000b1bc
+ffffe894
+00000c1b
+ffff89ba
+ffffe658
+0000226a
+0000825a
+ffff54da
+0000618e
+ffff5acd
+0000a728
+00005028
+ffffb444
+fffffe23
+00004214
+ffffd18a
+000090dd
+00004dec
+000033f7
+ffffa2e8
+00002aca
+0000ba32
+ffffc6d0
+ffffa1e2
+00008940
+00005cd5
+00002d21
+ffffc668
+00000ea6
+00007654
+ffff97a1
+ffffd357
+00006577
+0000729a
+ffff6600
+ffff6a39
+ffff9b61
+000021d7
+ffffaa17
+0000240f
+ffffc6f7
+00006c47
+ffffc000
+0000386e
+00003189
+00000df0
+00000b03
+ffff7a16
+00005149
+fffff120
+00001bcb
+ffff5259
+ffff8d42
+0000296f
+ffff7a2d
+00007a1b
+ffff6d9e
+00003e6e
+0000666d
+ffffeb74
+ffff9e8f
+00002cfe
+fffff090
+ffffc332
+ffffdd10
+000085e1
+0000b0ee
+00002840
+0000aa89
+ffffcdb9
+00003ab6
+0000935c
+0000be0f
+ffffda2d
+0000cd19
+ffff8246
+0000842f
+ffffed6b
+00007755
+000064ac
+00002d8f
+ffffbad0
+fffff384
+ffffc24c
+000072d8
+0000fb43
+00009f9a
+ffffce6b
+fffffb19
+00002bee
+ffffa343
+fffff196
+00002f9e
+ffff85b5
+ffff93c3
+00002f2a
+0000033f
+fffffbcd
+ffff6036
+ffffd0a2
+ffffea33
+ffffea9d
+ffffcf45
+0000302f
+ffffb139
+000051a7
+ffffaaea
+00002b13
+ffffd497
+00003936
+00006e30
+ffffb6ab
+ffffcfa6
+0000963c
+ffff9e1f
+00003518
+ffffe89f
+ffff5dfc
+ffffd675
+ffffd9d5
+ffff102c
+ffffe879
+000025f8
+00006ba2
+ffffdc83
+ffffe823
+ffffe573
+ffffd428
+ffffeebb
+ffffe5c1
+ffffcc46
+00005938
+ffffc345
+ffffd30c
+00005430
+00002603
+ffffb2d9
+ffffe32a
+ffff3e8d
+ffffdd26
+0000236a
+00005ebc
+ffff93ff
+ffff8000
+ffff33ca
+ffffc00f
+00003d1a
+00000f40
+fffffd3a
+0000078d
+fffffc76
+0000452d
+ffffced2
+ffffe170
+00007a9b
+00003e0a
+ffffae81
+ffffd75c
+00001f26
+00000b81
+ffff84e7
+00002802
+000007d2
+0000bf88
+ffffdc7f
+ffffe8bc
+00003921
+0000a144
+00007df6
+00004778
+00000b4d
+ffffb644
+fffff3d4
+ffffafc1
+ffffdfe6
+00001145
+0000198c
+ffffde2e
+ffffa1ba
+00001bc1
+00003ab6
+ffffc910
+000005e3
+ffff67f5
+ffff8bd1
+00006b0c
+ffffe7bb
+00000f44
+ffffc302
+ffffbfa3
+ffffd005
+000010e0
+00000824
+ffffeead
+00006209
+ffffa26c
+ffff1872
+fffff1f5
+ffffe77e
+00000b2e
+ffff6438
+000024b3
+00007537
+00006ad5
+000006c6
+0000eadf
+00001643
+00005037
+ffff7827
+0000bee1
+00007e40
+ffffe8c7
+00008ac9
+ffff9d87
+000115f1
+ffffd853
+ffff6253
+ffffc023
+ffff74ee
+0000b59f
+000038ae
+ffff4eb0
+ffffd61b
+ffffe441
+00003c7b
+ffff1647
+ffff9f9b
+00002645
+ffff35b8
+ffffc5d3
+0000034a
+00006b36
+ffff91c8
+000008e9
+ffffcd1f
+ffffe874
+0000b0a7
+ffffff06
+fffff554
+0000794e
+ffff0ac1
+00004368
+fffffb26
+000022af
+ffffcda4
+ffff606e
+00004090
+00008bbf
+ffff9658
+ffffded2
+ffff6018
+000006a0
+0000315f
+ffff9d7c
+ffffcfde
+0000783f
+00001c66
+ffffb9c5
+00002494
+00003cf5
+fffff7d0
+ffffcda1
+ffffc239
+ffffb105
+ffffbca8
+ffffa4a5
+ffff83ec
+fffff8fb
+ffffadc7
+fffffa55
+ffff8eee
+ffff90a1
+ffff9d6b
+fffff50b
+0000c297
+fffff966
+00002c30
+00003c75
+0000115c
+ffffac7c
+ffffe2a4
+00007bc4
+fffff47f
+000020c6
+ffff959a
+00001236
+ffffd8b2
+ffffe406
+00005a29
+00002638
+ffffa1c0
+00005704
+ffffe9df
+00000c7f
+00003c18
+fffff672
+ffffafdc
+0000170f
+ffffa463
+000040d9
+ffffada0
+000074ef
+0000152a
+ffff4f6f
+ffffb6eb
+0000490b
+fffff770
+000027e6
+ffffdf98
+0000592b
+fffeb907
+ffffc207
+000011c5
+ffffc2d7
+00007164
+ffffc5dc
+ffff9150
+00011084
+00005fd7
+ffffc8af
+ffffc988
+000029af
+0000c807
+fffffdd1
+00005cad
+ffff8d9e
+ffffd054
+00000bb8
+0000b273
+00000953
+ffffe284
+000082eb
+00002969
+0000a175
+ffffd11c
+ffffc7d1
+ffffcdfc
+ffffbb34
+ffffd49b
+00008ae2
+00006340
+ffffdf8e
+ffffca64
+fffff89f
+ffff9550
+00000ab2
+00003aa6
+fffffc08
+00004cca
+ffffe2c6
+00001558
+ffff9356
+00004c10
+00002329
+ffffd293
+0000003b
+ffff8ffa
+000035eb
+0000a551
+00003b35
+ffffb868
+ffff98f0
+ffff817a
+ffffe2c2
+fffffaea
+000035dd
+ffffd3cb
+ffff3f55
+fffff242
+000019ad
+00007bc9
+ffff800a
+000039b6
+ffff0048
+0000036f
+ffffc938
+0000a54c
+000046b3
+ffffdc77
+00003551
+000003fa
+000043b5
+00005b9f
+00000150
+0000241b
+ffffc112
+000051c7
+000074e9
+ffffb733
+000073b9
+ffff9bb1
+ffff9ca5
+ffffb87a
+fffff53a
+ffffc005
+00005d46
+ffffcc8a
+ffff9d4f
+ffff488b
+ffffdf02
+00001531
+ffffc754
+00009d68
+ffffe138
+ffff7623
+000077e4
+0000c219
+00004601
+ffffcbf3
+00003e97
+00002194
+ffffe39a
+ffffb239
+ffff5d5b
+000027e0
+000089f2
+ffffa2c7
+000037e1
+ffff23ae
+00013973
+00008320
+ffff5991
+00000ca8
+00003ade
+0000bdf0
+fffffe62
+ffffc3c7
+ffffca1e
+ffff7ec2
+fffe9b45
+0000495f
+ffff7589
+00002125
+ffffe719
+ffff8a1b
+00002fe2
+ffff327d
+76f2a48b
+6e1962fa
+60030013
+00000000
+00000000
+80000c0d
+00000001
+00000042
+80003419
+00000000
+00000000
+00008940
+00005cd5
+00002d21
+ffffc668
+00000ea6
+00007654
+ffff97a1
+ffffd357
+00006577
+0000729a
+ffff6600
+ffff6a39
+ffff9b61
+000021d7
+ffffaa17
+0000240f
+ffffc6f7
+00006c47
+ffffc000
+0000386e
+00003189
+00000df0
+00000b03
+ffff7a16
+00005149
+fffff120
+00001bcb
+ffff5259
+ffff8d42
+00004bf5
+fffff644
+ffff9394
+ffff6d9e
+00003e6e
+0000666d
+ffffeb74
+ffff9e8f
+00002cfe
+fffff090
+ffffc332
+ffffdd10
+000085e1
+0000b0ee
+00002840
+0000aa89
+ffffcdb9
+00003ab6
+0000935c
+0000be0f
+ffffda2d
+0000cd19
+ffff8246
+0000842f
+ffffed6b
+00007755
+000064ac
+00002d8f
+ffffbad0
+fffff384
+ffffc24c
+000072d8
+000037eb
+000002b7
+ffffad36
+fffffb19
+00002bee
+ffffa343
+fffff196
+00002f9e
+ffff85b5
+ffff93c3
+00002f2a
+0000033f
+fffffbcd
+ffff6036
+ffffd0a2
+ffffea33
+ffffea9d
+ffffcf45
+0000302f
+ffffb139
+000051a7
+ffffaaea
+00002b13
+ffffd497
+00003936
+00006e30
+ffffb6ab
+ffffcfa6
+0000963c
+ffff9e1f
+00003518
+ffffe89f
+00002b5b
+ffffa0b2
+fffff2e3
+ffff102c
+ffffe879
+000025f8
+00006ba2
+ffffdc83
+ffffe823
+ffffe573
+ffffd428
+ffffeebb
+ffffedc1
+ffffcc46
+00005938
+ffffc345
+ffffd30c
+00005430
+00002603
+ffffb2d9
+ffffe32a
+ffff3e8d
+ffffdd26
+0000236a
+00005ebc
+ffff93ff
+ffff8000
+ffff33ca
+ffffc00f
+00003d1a
+00000f40
+fffffd3a
+00003cfd
+ffff7e4a
+ffff7deb
+ffffced2
+ffffe170
+00007a9b
+00003e0a
+ffffae81
+ffffd75c
+00001f26
+00000b81
+ffff84e7
+00002802
+000007d2
+0000bf88
+ffffdc7f
+ffffe8bc
+00003921
+0000a144
+00007df6
+00004778
+00000b4d
+ffffb644
+fffff3d4
+ffffafc1
+ffffdfe6
+00001145
+0000198c
+ffffde2e
+ffffa1ba
+00001bc1
+00003ab6
+0000665c
+0000a370
+ffffbc2c
+ffff8bd1
+00006b0c
+ffffe7bb
+00000f44
+ffffc302
+ffffbfa3
+ffffd005
+000010e0
+00000824
+ffffeead
+00006209
+ffffa26c
+ffff1872
+fffff1f5
+ffffe77e
+00000b2e
+ffff6438
+000024b3
+00007537
+00006ad5
+000006c6
+0000eadf
+00001643
+00005037
+ffff7827
+0000bee1
+00007e40
+ffffe8c7
+00008ac9
+fffffbd5
+ffffbf13
+000024f4
+ffff6253
+ffffc023
+ffff74ee
+0000b59f
+000038ae
+ffff4eb0
+ffffd61b
+ffffe441
+00003c7b
+ffff1647
+ffff9f9b
+00002645
+ffff35b8
+ffffc5d3
+0000034a
+00006b36
+ffff91c8
+000008e9
+ffffcd1f
+ffffe874
+0000b0a7
+ffffff06
+fffff554
+0000794e
+ffff0ac1
+00004368
+fffffb26
+000022af
+ffffcda4
+00004060
+ffffdb41
+000001b2
+ffff9658
+ffffded2
+ffff6018
+000006a0
+0000315f
+ffff9d7c
+ffffcfde
+0000783f
+00001c66
+ffffb9c5
+00002494
+00003cf5
+fffff7d0
+ffffcda1
+ffffc239
+ffffb105
+ffffbca8
+ffffa4a5
+ffff83ec
+fffff8fb
+ffffadc7
+fffffa55
+ffff8eee
+ffff90a1
+ffff9d6b
+fffff50b
+0000c297
+fffff966
+00002c30
+ffffc874
+ffff60ac
+ffffb08a
+ffffe2a4
+00007bc4
+fffff47f
+000020c6
+ffff959a
+00001236
+ffffd8b2
+ffffe406
+00005a29
+00002638
+ffffa1c0
+00005704
+ffffe9df
+00000c7f
+00003c18
+fffff672
+ffffafdc
+0000170f
+ffffa463
+000040d9
+ffffada0
+000074ef
+0000152a
+ffff4f6f
+ffffb6eb
+0000490b
+fffff770
+000027e6
+ffffdf98
+fffff0ac
+ffff662b
+fffff46b
+000011c5
+ffffc2d7
+00007164
+ffffc5dc
+ffff9150
+00011084
+00005fd7
+ffffc8af
+ffffc988
+000029af
+0000c807
+fffffdd1
+00005cad
+ffff8d9e
+ffffd054
+00000bb8
+0000b273
+00000953
+ffffe284
+000082eb
+00002969
+0000a175
+ffffd11c
+ffffc7d1
+ffffcdfc
+ffffbb34
+ffffd49b
+00008ae2
+00006340
+ffffd46e
+0000636c
+00002e79
+ffff9550
+00000ab2
+00003aa6
+fffffc08
+00004cca
+ffffe2c6
+00001558
+ffff9356
+00004c10
+00002329
+ffffd293
+0000003b
+ffff8ffa
+000035eb
+0000a551
+00003b35
+ffffb868
+ffff98f0
+ffff817a
+ffffe2c2
+fffffaea
+000035dd
+ffffd3cb
+ffff3f55
+fffff242
+000019ad
+00007bc9
+ffff800a
+000039b6
+00002be9
+ffff74fe
+ffffa31d
+0000a54c
+000046b3
+ffffdc77
+00003551
+000003fa
+000043b5
+00005b9f
+00000150
+0000241b
+ffffc112
+000051c7
+000074e9
+ffffb733
+000073b9
+ffff9bb1
+ffff9ca5
+ffffb87a
+fffff53a
+ffffc005
+00005d46
+ffffcc8a
+ffff9d4f
+ffff488b
+ffffdf02
+00001531
+ffffc754
+00009d68
+ffffe138
+ffff7623
+ffff2e6f
+00003d79
+ffffce31
+ffffcbf3
+00003e97
+00002194
+ffffe39a
+ffffb239
+ffff5d5b
+000027e0
+000089f2
+ffffa2c7
+000037e1
+ffff23ae
+00013973
+00008320
+ffff5991
+00000ca8
+00003ade
+0000bdf0
+fffffe62
+ffffc3c7
+ffffca1e
+ffff7ec2
+fffe9b45
+0000495f
+ffff7589
+00002125
+ffffe719
+ffff8a1b
+00002fe2
+ffff327d
+0000590a
+ffffeffa
+ffffc663
+fdffeab3
+0000a925
+ffffa1a5
+00000b48
+ffffe0e7
+ffffa1fb
+00003e89
+000038c1
+00002b7d
+00001e7e
+ffff7dd9
+000018a5
+00003ab3
+ffff9da3
+00002401
+ffffbc68
+ffff9b3b
+ffffbbf4
+00002fa5
+ffffa8aa
+00004343
+ffff697c
+0000949d
+00003745
+fffffaf1
+00001ed7
+000043ae
+ffffcc9b
+ffff05e8
+ffffca94
+ffff86a6
+00002d24
+000040fe
+ffffd0e9
+fffff94b
+0000490e
+ffffab4a
+00000c7c
+ffffa64b
+fffffbff
+00006964
+000017e2
+00007529
+ffff5870
+ffff7e13
+0000113d
+fffffcc4
+000013e7
+ffff7b57
+00003c75
+0000980a
+000008e4
+0000c230
+0000bf7c
+00002ea5
+0000b9f4
+00001a3a
+00000740
+00001277
+ffffd3cd
+000063bf
+000079c5
+00001cfd
+0000431e
+000031a0
+ffff858f
+ffffeb60
+00004593
+00003ce4
+fffffe4a
+ffffbf15
+ffffccdc
+ffffef15
+ffffa07d
+ffffd0f0
+ffff9979
+000026bf
+00001f5f
+000008f1
+ffff9a70
+00002154
+fffffd78
+ffff8b25
+fffffc82
+00007d7e
+0000eed9
+00005823
+ffffc746
+ffff289c
+ffff9a2f
+ffffe6a1
+00001751
+00005c57
+000023fe
+ffff9f78
+ffffc93b
+76f2a48b
+6e1962fa
+4005802a
+00000000
+00000000
+800017f2
+00000001
+00000059
+80000bf5
+00000000
+00000000
+00003375
+00010247
+ffff9596
+00006862
+ffffc9d0
+0000d89f
+fffefb18
+ffff8047
+0000ad35
+ffffb53c
+fffe554c
+00003dfe
+00001d48
+00006a0b
+fffff957
+00005385
+ffffd191
+fffff856
+ffffa547
+000011f2
+ffffeb25
+00003304
+ffffee77
+ffff5ae4
+00000693
+0000649e
+00001350
+ffffb0b0
+fffedc5d
+000046e5
+00005a01
+ffffd4e2
+fffedd9f
+0000d53f
+0000d03d
+ffff9f4e
+ffffc9a7
+ffffd4a3
+ffffc2a1
+ffff9716
+00001007
+000018fb
+000075a0
+ffff9f1e
+00002aee
+00004437
+ffff5604
+0000b522
+0000e1ae
+000021f4
+00010c99
+fffff7c7
+0000fed6
+00000141
+00007319
+0000fbfb
+ffff9703
+ffff6dbe
+ffffb3b0
+ffff8db2
+ffffdfd0
+ffffebf0
+00006092
+ffffed48
+0000470c
+00006396
+00002c99
+ffff8d85
+00002449
+ffff13e2
+000017b5
+00009284
+fffffc59
+00004a8b
+fffff573
+fffee3ab
+ffffa465
+ffff1e07
+00003790
+00004176
+ffffcee6
+00002574
+000000ff
+00003fe6
+ffffa123
+ffffa558
+0000b451
+ffffc052
+00003cdc
+00006d63
+ffff84e5
+000008ed
+0000269c
+000059af
+ffff74cd
+00205274
+ffffafcb
+00002609
+000006ee
+00004254
+ffff357c
+ffffa8ec
+ffffee3c
+fffec1be
+000096df
+0000687d
+ffff5e13
+ffff00f3
+ffff8a52
+000042b7
+00001556
+0000659c
+ffff629e
+fffff3dd
+ffff1fcf
+fffff458
+000077cd
+0000becd
+ffff3b47
+ffff8d81
+ffff0d03
+ffff1c5e
+00002438
+ffffe283
+ffffe9a0
+00003e7a
+ffff5bd2
+ffff72a3
+ffff824e
+ffffef86
+00003e65
+fffff817
+ffffa9e4
+ffffdbfa
+00006334
+00004f7b
+ffff60a1
+ffffb9a1
+00004a08
+000116b1
+ffffdd28
+ffff7e0e
+000082b5
+0000d9ed
+00009f09
+fffff870
+00007d79
+ffffcf7d
+ffffc451
+ffff752b
+ffffc8b1
+000000e4
+0000a19f
+ffffd377
+00001d4f
+0000f4a0
+fffff452
+0000ceb3
+0000bdf9
+0000445e
+fffee2f8
+00000f51
+fffefcdd
+fffff16d
+ffff6d09
+ffffe450
+ffffaefa
+ffffd119
+00005b06
+ffff981a
+00000a4e
+0000249a
+ffff4da7
+00004a07
+ffff3609
+00001c13
+ffff58e4
+0000a9f6
+0000396b
+00001c65
+00004e72
+00012ee5
+ffff9c5f
+ffffe726
+ffff67f4
+000074f1
+00007e4b
+ffffe21a
+00007dc9
+ffffab45
+fffff789
+00005a7e
+ffff7a95
+ffffd0bd
+ffff0aa3
+00014118
+000047d9
+ffff703e
+ffff42f5
+00006354
+000041fe
+fffeb1d9
+ffff2c0e
+00008ccd
+fffec1d4
+0000021c
+ffffc752
+0000ecb3
+ffff94f8
+ffffe484
+ffff154f
+00007bbf
+ffffc9c5
+ffff9ba8
+00007a10
+00007b9a
+fffeebdd
+00003b5d
+ffffeebd
+00004079
+ffffa093
+0000256a
+ffffd402
+fffff1ba
+ffff7927
+ffffff97
+ffff52dc
+ffff44b2
+00000843
+fffff07e
+ffff8ad7
+00003b87
+000007e0
+ffffdbdf
+000012dd
+ffff7943
+00000f0d
+00003c40
+ffff3dc4
+ffff91ee
+ffff488c
+ffffe1d4
+ffff87a3
+ffffb64c
+ffffdfe6
+00002550
+fffeb41d
+ffff5a19
+fffedc21
+00005012
+00006f94
+ffff72da
+00003e87
+ffff0215
+ffff86f2
+00004802
+ffffb426
+00006ff2
+0000202d
+00004916
+ffffef23
+0000ecc0
+ffff6c45
+ffffd7bf
+00007647
+0000a527
+ffff48d2
+000070e6
+000058fb
+00005cfb
+ffffc507
+ffffe215
+ffffa5f2
+ffffc196
+ffff7d14
+fffff92d
+ffffe322
+00006b0d
+ffffa2ed
+ffff1c92
+fffecbfe
+0000f97d
+00009d22
+ffffd82a
+ffff97a5
+ffff9389
+ffff31d9
+ffff863c
+0000e290
+ffffbdb4
+fffff0fd
+000077fc
+ffff3ea9
+0000d245
+00002e0a
+ffff255f
+0000a0c6
+0000bd64
+00009d5b
+ffffa8ec
+000070ec
+fffff144
+00007122
+000011c0
+00001a69
+ffff8dd1
+ffff3c14
+fffff33b
+00003af1
+000148ce
+ffffa55f
+ffffe32e
+0000121c
+ffff5959
+00001f92
+00005833
+00002602
+0000892d
+00001e73
+ffffae11
+fffffc07
+00009f56
+ffffc8dd
+000104fe
+ffffca0b
+ffffad7c
+00003bbe
+ffff2161
+000060cf
+ffffc1fb
+ffff72d0
+ffff78b6
+ffff7426
+ffffebe3
+00006aa6
+0000f320
+ffffa4cb
+ffff30ef
+ffff187d
+fffffbe7
+ffff61c5
+00004665
+ffffa3ca
+fffefd3d
+ffffde54
+fffffcd5
+00002d04
+ffff787e
+0000469c
+000082b9
+ffff5396
+ffffa368
+00008611
+000019cb
+00005276
+ffffdae6
+000047b0
+ffff563a
+00010192
+ffffdb3b
+00001582
+ffffd3f8
+000043b3
+00001f64
+ffff36f0
+000067d3
+ffff8f21
+ffff7af8
+00001135
+000012af
+ffffda90
+0000a0ab
+00007119
+ffff24f1
+ffffc6bf
+0000628e
+0000732f
+ffff619b
+000095d4
+ffffe698
+ffffacd3
+ffff40aa
+000037b4
+ffffcbdc
+ffff8301
+ffffeda4
+0000d237
+ffff0e5f
+ffffe512
+ffff86f8
+0000644f
+0001034e
+fffeea2f
+00005aca
+ffff41dd
+0001e001
+0000fabb
+fffe865f
+000079c3
+000024c9
+000119ff
+ffffda72
+ffffe79f
+ffff08b7
+ffff219e
+fffe12eb
+00001e2d
+fffefbfe
+ffffd64f
+0000b88b
+ffffd180
+000042dc
+ffffb586
+0000470d
+ffff7d6b
+000041a8
+ffffc862
+0000803f
+ffff118b
+000035a4
+fffff9df
+00000814
+ffffa22b
+ffffcf16
+ffffde5d
+ffff679c
+ffff133d
+0000eb87
+ffffbba1
+00001dd9
+ffff88f0
+00001e35
+ffff0247
+ffffba2f
+fffff633
+ffffcb3e
+ffff7233
+ffff8d1b
+0000adfa
+00006482
+ffff89d6
+00002919
+ffffea49
+0000518c
+fffe42d7
+ffff4477
+ffff47a1
+00005e1f
+00003241
+00003b29
+00002f63
+ffffae4e
+ffffa391
+fffedb24
+ffffc1a1
+00001751
+00005962
+00006c99
+0000392a
+fffeb95f
+fffebf75
+fffff39c
+00001c80
+ffff7eff
+ffff1c8c
+00003170
+00007bf4
+ffff9dc6
+00012073
+0000477e
+00004d89
+00012397
+0000642d
+ffffbb2b
+ffffc901
+ffff4812
+0000d515
+00002293
+fffff1ff
+fffffcbc
+00004f69
+ffff4c2f
+ffff4a54
+ffff8c9d
+0000b6b6
+ffffe987
+ffffa471
+ffffbc94
+ffffa64f
+ffff8c24
+00006876
+ffff0bbe
+fffff15f
+ffffb87e
+000026ab
+ffff7252
+ffff232e
+000068a5
+fffff8e9
+ffff8887
+ffff9e84
+0000d475
+ffff593f
+ffff9192
+ffff08f8
+ffffc587
+ffffc712
+00003bfd
+00002e5a
+0000553f
+ffff4d61
+0000c1e9
+9cbc8063
+9aac215b
+60038013
+00000000
+00000000
+80000e0e
+00000001
+00000042
+80003818
+00000000
+00000000
+ffffae81
+ffffd75c
+00001f26
+00000b81
+ffff84e7
+00002802
+000007d2
+0000bf88
+ffffdc7f
+ffffe8bc
+00003921
+0000a144
+00007df6
+00004778
+00000b4d
+ffffb644
+fffff3d4
+ffffafc1
+ffffdfe6
+00001145
+0000198c
+ffffde2e
+ffffa1ba
+00001bc1
+00003ab6
+0000665c
+0000a370
+ffffbc2c
+00001f51
+000065a3
+00001f24
+00006302
+ffffc302
+ffffbfa3
+ffffd005
+000010e0
+00000824
+ffffeead
+00006209
+ffffa26c
+ffff1872
+fffff1f5
+ffffe77e
+00000b2e
+ffff6438
+000024b3
+00007537
+00006ad5
+000006c6
+0000eadf
+00001643
+00005037
+ffff7827
+0000bee1
+00007e40
+ffffe8c7
+00008ac9
+fffffbd5
+ffffbf13
+000024f4
+000086db
+ffff9489
+ffffac18
+00001759
+000038ae
+ffff4eb0
+ffffd61b
+ffffe441
+00003c7b
+ffff1647
+ffff9f9b
+00002645
+ffff35b8
+ffffc5d3
+0000034a
+00006b36
+ffff91c8
+000008e9
+ffffcd1f
+ffffe874
+0000b0a7
+ffffff06
+fffff554
+0000794e
+ffff0ac1
+00004368
+fffffb26
+000022af
+ffffcda4
+00004060
+ffffdb41
+000001b2
+00008cd4
+fffff1d9
+00000982
+00006558
+0000315f
+ffff9d7c
+ffffcfde
+0000783f
+00001c66
+ffffb9c5
+00002494
+00003cf5
+fffff7d0
+ffffcda1
+ffffc239
+ffffb105
+ffffbca8
+ffffa4a5
+ffff83ec
+fffff8fb
+ffffadc7
+fffffa55
+ffff8eee
+ffff90a1
+ffff9d6b
+fffff50b
+0000c297
+fffff966
+00002c30
+ffffc874
+ffff60ac
+ffffb08a
+00000527
+ffffb81f
+0000339e
+fffff3de
+ffff959a
+00001236
+ffffd8b2
+ffffe406
+00005a29
+00002638
+ffffa1c0
+00005704
+ffffe9df
+00000c7f
+00003c18
+fffff672
+ffffafdc
+0000170f
+ffffa463
+000040d9
+ffffada0
+000074ef
+0000152a
+ffff4f6f
+ffffb6eb
+0000490b
+fffff770
+000027e6
+ffffdf98
+fffff0ac
+ffff662b
+fffff46b
+00008520
+00003f75
+0000451e
+00000872
+ffff9150
+00011084
+00005fd7
+ffffc8af
+ffffc988
+000029af
+0000c807
+fffffdd1
+00005cad
+ffff8d9e
+ffffd054
+00000bb8
+0000b273
+00000953
+ffffe284
+000082eb
+00002969
+0000a175
+ffffd11c
+ffffc7d1
+ffffcdfc
+ffffbb34
+ffffd49b
+00008ae2
+00006340
+ffffd46e
+0000636c
+00002e79
+fffff20d
+00006703
+ffffedc7
+ffff8258
+00004cca
+ffffe2c6
+00001558
+ffff9356
+00004c10
+00002329
+ffffd293
+0000003b
+ffff8ffa
+000035eb
+0000a551
+00003b35
+ffffb868
+ffff98f0
+ffff817a
+ffffe2c2
+fffffaea
+000035dd
+ffffd3cb
+ffff3f55
+fffff242
+000019ad
+00007bc9
+ffff800a
+000039b6
+00002be9
+ffff74fe
+ffffa31d
+00000a7c
+ffffb260
+00002c7c
+ffffd984
+000003fa
+000043b5
+00005b9f
+00000150
+0000241b
+ffffc112
+000051c7
+000074e9
+ffffb733
+000073b9
+ffff9bb1
+ffff9ca5
+ffffb87a
+fffff53a
+ffffc005
+00005d46
+ffffcc8a
+ffff9d4f
+ffff488b
+ffffdf02
+00001531
+ffffc754
+00009d68
+ffffe138
+ffff7623
+ffff2e6f
+00003d79
+ffffce31
+ffff9c83
+0000a2ba
+00002a6d
+000018b0
+ffffb239
+ffff5d5b
+000027e0
+000089f2
+ffffa2c7
+000037e1
+ffff23ae
+00013973
+00008320
+ffff5991
+00000ca8
+00003ade
+0000bdf0
+fffffe62
+ffffc3c7
+ffffca1e
+ffff7ec2
+fffe9b45
+0000495f
+ffff7589
+00002125
+ffffe719
+ffff8a1b
+00002fe2
+ffff327d
+0000590a
+ffffeffa
+ffffc663
+000034fc
+00007f12
+0000deb3
+fffff762
+ffffe0e7
+ffffa1fb
+00003e89
+000038c1
+00002b7d
+00001e7e
+ffff7dd9
+000018a5
+00003ab3
+ffff9da3
+00002401
+ffffbc68
+ffff9b3b
+ffffbbf4
+00002fa5
+ffffa8aa
+00004343
+ffff697c
+0000949d
+00003745
+fffffaf1
+00001ed7
+000043ae
+ffffcc9b
+ffff05e8
+ffffca94
+ffff86a6
+00002d24
+00002e23
+000028ff
+0000898d
+ffffe030
+ffffab4a
+00000c7c
+ffffa64b
+fffffbff
+00006964
+000017e2
+00007529
+ffff5870
+ffff7e13
+0000113d
+fffffcc4
+000013e7
+ffff7b57
+00003c75
+0000980a
+000008e4
+0000c230
+0000bf7c
+00002ea5
+0000b9f4
+00001a3a
+00000740
+00001277
+ffffd3cd
+000063bf
+000079c5
+00001cfd
+0000431e
+ffffc8ad
+ffff79a6
+ffffb30a
+ffffcc8f
+00003ce4
+fffffe4a
+ffffbf15
+ffffccdc
+ffffef15
+ffffa07d
+ffffd0f0
+ffff9979
+000026bf
+00001f5f
+000008f1
+ffff9a70
+00002154
+fffffd78
+ffff8b25
+fffffc82
+00007d7e
+0000eed9
+00005823
+ffffc746
+ffff289c
+ffff9a2f
+ffffe6a1
+00001751
+00005c57
+000023fe
+ffff9f78
+ffffc93b
+000047e9
+ffffc04c
+00001790
+ffff9258
+fffffcaa
+00002db5
+000018be
+ffff6db9
+00001e5a
+00000325
+ffff6880
+00009bc8
+ffffb711
+fffff263
+00007d5c
+00006cea
+00007c57
+00001318
+ffff3baf
+0000471b
+ffff8866
+ffff9b9c
+ffffa55b
+ffff26ac
+ffff9c69
+ffffc011
+ffff9dd5
+0000420d
+0000013f
+000097d4
+ffffcb42
+ffffad3e
+000093de
+0000793b
+00005197
+ffffe8e2
+fffff22e
+ffff6e07
+00000837
+00008c62
+00009fb6
+ffff75ca
+00001597
+00003a96
+0000014c
+ffffb892
+ffffbe1e
+ffff2941
+00001a6d
+ffffdcc4
+00009175
+fffff84f
+000002d4
+ffff7959
+00001b46
+00008346
+fffffdc4
+ffffdf1d
+fffff546
+0000354f
+ffff7d75
+00001774
+ffff7a56
+00007f51
+ffff7277
+000049f3
+00007917
+fffffd0f
+feffd07a
+00005840
+fffff6fc
+ffffcd06
+ffffdd09
+000054ff
+ffffd490
+00001c97
+ffffd8a7
+ffffd6c6
+00004a8b
+00009740
+000093f2
+00003dc2
+00004f38
+ffff9d2e
+ffffe984
+ffffb03d
+00001e2c
+000010ad
+00004643
+00000003
+ffffa6e9
+ffff9868
+00002f41
+0000add4
+0000752f
+ffffd649
+000001e6
+00001b17
+ffffeb71
+000034cd
+fffff84d
+00005dec
+ffffd3bc
+00002950
+00003f3a
+000032f4
+00006a60
+000029bc
+ffffe47b
+00002732
+ffffd1f8
+00004b53
+ffffcd85
+00003046
+00002537
+ffffb44a
+ffff6526
+ffffd69b
+ffffe293
+ffffe867
+00003197
+000011c7
+00008d1d
+ffff9935
+00004147
+ffff7f8b
+0000065c
+ffffe067
+ffff16dd
+00001d46
+00000c4d
+00005465
+9cbc8063
+9aac215b
+4004001f
+00000000
+00000000
+80001e0e
+00000001
+0000004e
+8000067e
+00000000
+00000000
+ffffcb54
+ffff9a0b
+00005ae6
+00007033
+ffff4e12
+ffffbd57
+000058cd
+0000f8ab
+ffff9f9f
+ffffb104
+000076a1
+0000c369
+0000ba49
+000035ce
+0000374b
+00001777
+ffffdd90
+ffff7432
+0000028d
+00004965
+0000919e
+fffff3d6
+fffff58c
+0000b209
+0000125c
+000032fe
+0000b74b
+00007175
+00006546
+0000113d
+00005874
+00007f9d
+ffff5eaa
+ffffb65a
+ffffa27e
+ffffcbe5
+0000222b
+ffff8979
+ffffefcd
+ffffff1c
+ffff4476
+00004bd0
+ffff872f
+000010bf
+ffff4bf2
+00006aa1
+00004d59
+00003270
+000032a1
+00013c59
+ffffb603
+400013b6
+ffff8686
+00006199
+000066d6
+00001c21
+0000b546
+00000895
+00001b41
+fffff32f
+ffffc014
+ffffab6b
+ffff35e1
+ffffe31a
+00004ddf
+ffff4af5
+fffff40f
+00000bec
+00001cb8
+fffecc86
+ffffa7e3
+00003c0b
+fffef843
+ffffbb00
+ffffb3c2
+0000f91b
+00000a62
+fffffbee
+ffffbc60
+000041a2
+0000773d
+00000e9d
+00000a83
+00008541
+fffed105
+00002ff4
+0000157a
+00006ed5
+ffffe718
+00004c6a
+ffffddbc
+0000139a
+0000eb29
+000021a6
+00003c7b
+00002a96
+00006709
+ffffd720
+ffffaae1
+0000a96d
+ffffee52
+ffffc960
+00005a70
+00000006
+fffff226
+ffffe908
+ffff6881
+ffff43c5
+ffff62a8
+ffffc78d
+ffffd591
+ffffcf66
+ffffc12e
+ffffcf3e
+ffff11f2
+ffff49b1
+ffff5dd8
+00004ac2
+0000bd26
+ffffc762
+00002fa1
+ffff87bc
+ffff5f1d
+ffffb84b
+ffffd0c0
+ffffccb8
+ffffd402
+00002548
+ffffdfd7
+00008822
+ffff8c7e
+ffffd5e5
+00005df2
+0000aa79
+ffff9699
+ffffd493
+000006a5
+000038c5
+ffffa5fd
+fffff1e6
+ffff7c57
+00000a03
+ffffc2b2
+00001805
+ffffa2c9
+000058ca
+ffff7fa6
+ffff52c2
+fffeeebd
+000098bf
+000073c1
+ffffddce
+ffffad04
+ffff8c6e
+ffff2d7a
+ffffa564
+0000cede
+000059ad
+00003cf4
+ffffe935
+ffff9dcb
+00009e82
+000076a5
+ffff56c3
+00002a82
+0000b44c
+000073eb
+ffffe2c7
+000041ca
+ffff9c0b
+00002872
+000002eb
+0000800e
+ffffcba4
+ffff69e6
+00000b42
+00008a39
+0000ecf6
+ffffe490
+00001a2d
+ffffed3b
+ffff5e5f
+fffffd80
+00005732
+000070a3
+fffffeb3
+00004457
+fffffefc
+0000015f
+fffffe25
+ffffd9a6
+ffff7721
+00002fb2
+ffff8d94
+00006c85
+ffffb8b9
+00005721
+00000233
+ffffa9d3
+00000252
+ffff7bc6
+ffff6b23
+000090fa
+0000de66
+00002d46
+ffff61c0
+ffff072f
+fffff619
+ffff97b5
+ffffe4b2
+fffffa52
+ffff1971
+00001ec9
+fffff802
+0000dbfc
+ffff9826
+0000861f
+00006465
+ffff1cea
+ffff9510
+00000d48
+ffff93d8
+0000b2a4
+ffff6657
+fffff922
+ffffec0d
+0000d300
+00000273
+00008bb1
+0000113d
+0000840e
+00000633
+ffff7d6f
+00007a3c
+ffffb6ac
+ffffbdb5
+fffff7f1
+ffffda16
+ffff9598
+0000a266
+0000629a
+ffff85d6
+ffffa249
+0000265e
+00009149
+ffff5ad9
+0000f743
+ffffe601
+ffffa129
+ffff4116
+0000536f
+ffffac40
+000011e5
+0000053f
+00005926
+00005107
+00000e46
+ffff6dd4
+0000110c
+0000d561
+ffff196d
+000022ad
+ffff69b4
+00014813
+00006535
+fffefea0
+00004a64
+ffffe928
+00008434
+ffffcbdb
+00000f80
+ffff8c82
+fffee851
+fffe4d43
+000025b4
+ffff1f55
+ffffe895
+00009065
+ffff2b65
+00001a31
+ffff3073
+00004f40
+ffff8760
+00002698
+00001263
+0000debd
+0000da55
+00001ad9
+ffffeb12
+fffff634
+00001aa6
+ffffd866
+ffffd44b
+ffffddf7
+ffff730e
+0000f89e
+00001938
+ffffdbca
+ffffe386
+fffffcf6
+ffff8f9f
+ffffbdb8
+00003a62
+ffffa42a
+0000027a
+ffffdb83
+00007a9c
+00005ad1
+ffffb736
+00004c97
+00008c97
+00007265
+fffe95b0
+ffff64ea
+ffff22b6
+00005c83
+00007f25
+00004ff0
+000063b4
+ffffee06
+ffffa081
+ffff879f
+ffffefc5
+ffffcf3e
+0000d506
+00006044
+00006b1c
+ffff2d7c
+ffff405e
+000013d5
+000021b6
+ffff7076
+ffff232b
+000032a6
+0000925e
+ffff5b96
+00016640
+0000b12a
+00000393
+00007672
+00004c39
+000056c4
+00002a6a
+ffff6677
+000093d8
+0000432d
+ffffe160
+00001cdf
+ffffcc43
+ffff141d
+ffff463a
+00005516
+0000fa98
+00001022
+ffff8918
+000047d6
+ffff51ca
+ffffa548
+000032ab
+ffffa7e8
+ffffedbe
+ffffac4c
+00003b9e
+ffff5267
+ffff95a1
+ffffec16
+ffffb7b8
+ffffcd66
+000006d2
+0000b3a4
+fffff37b
+ffffd89b
+ffff2481
+ffffd068
+ffffce1c
+00002701
+000059b9
+00001a8c
+ffff7f81
+00004e75
+fffffe3b
+ffffa81e
+ffffd759
+ffff84f4
+000055ff
+00001ae0
+00004577
+ffff4261
+ffffd3d7
+00002035
+ffff919c
+0000c7ad
+ffff4796
+ffffc730
+0000b844
+000042cf
+000038f3
+ffffc32f
+ffff3ac7
+ffffa297
+ffff1324
+ffff9ad7
+ffffafab
+fffe8b02
+ffff7357
+ffffe3d0
+fffeca10
+000021d8
+0000b5ab
+0000f949
+ffff2157
+ffff01c7
+000046d5
+0000d2c6
+ffffde9e
+00004827
+ffff399f
+ffffb01b
+ffffa532
+0000454b
+0000d0e2
+fffefb65
+ffff7eb2
+0000b3bf
+0000b156
+fffff14d
+ffffc19f
+ffff4576
+00004139
+00002015
+000093be
+00000065
+ffffcd58
+ffff98d3
+00001767
+00006b4b
+fffffb6d
+ffffe0f9
+ffffebb2
+00005aeb
+ffff2f5f
+00000584
+ffffd1fe
+0000640d
+fffeedc8
+0000a522
+0000a694
+ffffaac8
+ffff61e8
+00008feb
+fffff42f
+ffffcf8b
+0000076e
+0000612e
+ffffbf43
+ffffec59
+000046a7
+ffffbb90
+000019d9
+0000ec1e
+0000f707
+000074f2
+00001a95
+000041b3
+00000bce
+ffffbb24
+00008c21
+000048c3
+00005a2a
+ffffb986
+ffffc790
+ffff5ef2
+ffffe5ce
+0000ded1
+0000bcf1
+ffffef34
+0000291a
+0000360a
+00007dcf
+ffffcf3a
+fffffa71
+000002c9
+ffffbb40
+fffffc98
+000099b9
+00008db0
+0000272f
+fffff2df
+fffffb36
+000047fd
+00004bd8
+ffffec0d
+ffff8e89
+00001189
+00000d6d
+ffff4b90
+ffffbc98
+ffffe9f5
+ffffd9e6
+00002cdb
+00003e90
+00002440
+0000a102
+ffff4571
+00001556
+ffff71b6
+0000247e
+00000083
+ffff209e
+ffffdb78
+0000035a
+00006569
+e69c49b3
+9ae9d2a6
+495a0013
+00000000
+00000000
+80001895
+00000001
+00000042
+800025d8
+8000152d
+80000499
+00005a29
+00002638
+ffffa1c0
+00005704
+ffffe9df
+00000c7f
+00003c18
+fffff672
+ffffafdc
+0000170f
+ffffa463
+000040d9
+ffffada0
+000074ef
+0000152a
+ffff4f6f
+ffffb6eb
+0000490b
+fffff770
+000027e6
+ffffdf98
+fffff0ac
+ffff662b
+fffff46b
+00008520
+00003f75
+0000451e
+00000872
+ffff7cbd
+00010180
+00002e1b
+fffff604
+ffffc988
+000029af
+0000c807
+fffffdd1
+02005cad
+ffff8d9e
+ffffd054
+00000bb8
+0000b273
+00000953
+ffffe284
+000082eb
+00002969
+0000a175
+ffffd11c
+ffffc7d1
+ffffcdfc
+ffffbb34
+ffffd49b
+00008ae2
+00006340
+ffffd46e
+0000636c
+00002e79
+fffff20d
+00006703
+ffffedc7
+ffff8258
+ffffed86
+ffffdee7
+ffff7352
+0000924a
+00004c10
+00002329
+ffffd293
+0000003b
+ffff8ffa
+000035eb
+0000a551
+00003b35
+ffffb868
+ffff98f0
+ffff817a
+ffffe2c2
+fffffaea
+000035dd
+ffffd3cb
+ffff3f55
+fffff242
+000019ad
+00007bc9
+ffff800a
+000039b6
+00002be9
+ffff74fe
+ffffa31d
+00000a7c
+ffffb260
+00002c7c
+ffffd984
+ffffe3ac
+0000a29a
+00001f89
+fffff491
+0000241b
+ffffc112
+000051c7
+000074e9
+ffffb733
+000073b9
+ffff9bb1
+ffff9ca5
+ffffb87a
+fffff53a
+ffffc005
+00005d46
+ffffcc8a
+ffff9d4f
+ffff488b
+ffffdf02
+00001531
+ffffc754
+00009d68
+ffffe138
+ffff7623
+ffff2e6f
+00003d79
+ffffce31
+ffff9c83
+0000a2ba
+00002a6d
+000018b0
+ffffa6da
+ffffb77d
+00006a4f
+00001491
+ffffa2c7
+000037e1
+ffff23ae
+00013973
+00008320
+ffff5991
+00000ca8
+00003ade
+0000bdf0
+fffffe62
+ffffc3c7
+ffffca1e
+ffff7ec2
+fffe9b45
+0000495f
+ffff7589
+00002125
+ffffe719
+ffff8a1b
+00002fe2
+ffff327d
+0000590a
+ffffeffa
+ffffc663
+000034fc
+00007f12
+0000deb3
+fffff762
+0000707e
+ffffce5b
+00009b9d
+ffff785b
+00002b7d
+00001e7e
+ffff7dd9
+000018a5
+00003ab3
+ffff9da3
+00002401
+ffffbc68
+ffff9b3b
+ffff9bf4
+00002fa5
+ffffa8aa
+00004343
+ffff697c
+0000949d
+00003745
+fffffaf1
+00001ed7
+000043ae
+ffffcc9b
+ffff05e8
+ffffca94
+ffff86a6
+00002d24
+00002e23
+000028ff
+0000898d
+ffffe030
+ffffacde
+00007568
+0000ad29
+ffffe8b9
+00006964
+000017e2
+00007529
+ffff5870
+ffff7e13
+0000113d
+fffffcc4
+000013e7
+ffff7b57
+00003c75
+0000980a
+000008e4
+0000c230
+0000bf7c
+00002ea5
+0000b9f4
+00001a3a
+00000740
+00001277
+ffffd3cd
+000063bf
+000079c5
+00001cfd
+0000431e
+ffffc8ad
+ffff79a6
+ffffb30a
+ffffcc8f
+ffffd5c5
+00007b7c
+ffff79ab
+00003f67
+ffffef15
+ffffa07d
+ffffd0f0
+ffff9979
+000026bf
+00001f5f
+000008f1
+ffff9a70
+00002154
+fffffd78
+ffff8b25
+fffffc82
+00007d7e
+0000eed9
+00005823
+ffffc746
+ffff289c
+ffff9a2f
+ffffe6a1
+00001751
+00005c57
+000023fe
+ffff9f78
+ffffc93b
+000047e9
+ffffc04c
+00001790
+ffff9258
+00003851
+0000a405
+00005dbe
+ffff882d
+00001e5a
+00000325
+ffff6880
+00009bc8
+ffffb711
+fffff263
+00007d5c
+00006cea
+00007c57
+00001318
+ffff3baf
+0000471b
+ffff8866
+ffff9b9c
+ffffa55b
+ffff26ac
+ffff9c69
+ffffc011
+ffff9dd5
+0000420d
+0000013f
+000097d4
+ffffcb42
+ffffad3e
+000093de
+0000793b
+00005197
+ffffe8e2
+000010a6
+00004f2c
+ffff9fe3
+ffffbd77
+00009fb6
+ffff75ca
+00001597
+00003a96
+0000014c
+ffffb892
+ffffbe1e
+ffff2941
+00001a6d
+ffffdcc4
+00009175
+fffff84f
+000002d4
+ffff7959
+01001b46
+00008346
+fffffdc4
+ffffdf1d
+fffff546
+0000354f
+ffff7d75
+00001774
+ffff7a56
+00007f51
+ffff7277
+000049f3
+00007917
+fffffd0f
+ffff9fe3
+00001bb5
+fffff329
+ffffb77f
+ffffdd09
+000054ff
+ffffd490
+00001c97
+ffffd8a7
+ffffd6c6
+00004a8b
+00009740
+000093f2
+00003dc2
+00004f38
+ffff9d2e
+ffffe984
+ffffb03d
+00001e2c
+000010ad
+00004643
+00000003
+ffffa6e9
+ffff9868
+00002f41
+0000add4
+0000752f
+ffffd649
+000001e6
+00001b17
+ffffeb71
+000034cd
+00003af2
+ffff7afc
+ffff7ca8
+fffff7b7
+00003f3a
+000032f4
+00006a60
+000029bc
+ffffe47b
+00002732
+ffffd1f8
+00004b53
+ffffcd85
+00003046
+00002537
+ffffb44a
+ffff6526
+ffffd69b
+ffffe293
+ffffe867
+00003197
+000011c7
+00008d1d
+ffff9935
+00004147
+ffff7f8b
+0000065c
+ffffe067
+ffff16dd
+00001d46
+00000c4d
+00005465
+ffffd3c3
+ffffc127
+000006f2
+ffffefa8
+0000345b
+00001c59
+ffffc10a
+ffffe20f
+ffffe3aa
+ffff3581
+ffff9292
+ffffb17e
+ffffe84b
+00001d9e
+000022a8
+ffffd777
+000026dc
+ffffe13c
+00000210
+00000d57
+00003425
+fffffd03
+00004654
+ffffc65a
+ffff836b
+00003d2c
+00002351
+000042ef
+ffffcd35
+fffffbb7
+00004a6d
+00001163
+ffffa56d
+ffffd0c5
+000036b1
+00003304
+00004642
+000023df
+0000a683
+ffff6d9e
+ffffd70a
+00009845
+ffff8fcb
+000014d4
+0000274c
+00006d5c
+000011c0
+00002462
+0000bc6a
+0000a951
+ffff7083
+00000ab9
+00003109
+ffff50f5
+ffffe7f1
+ffffe9ed
+00004b07
+fffffda0
+00000767
+ffff5965
+ffff7e4b
+00004c6e
+ffffb18c
+ffffdc32
+ffffbede
+ffffef3c
+ffffca01
+0000334f
+ffff850b
+ffffc166
+000043c2
+000058c5
+ffff7bd1
+0000a4a0
+000008a2
+00011eb4
+ffff6a92
+0000558f
+ffffd080
+ffffdda9
+00005386
+fffffae2
+ffffbace
+0000948a
+0000493c
+0000776c
+ffffd76a
+000027a0
+00005a83
+ffffa225
+000137ab
+ffffe267
+ffff6c1b
+fffff13b
+ffff768f
+0000b7d7
+000033f2
+ffff2137
+fffff04d
+ffffeb3a
+ffffd575
+0000078a
+000098c1
+ffffbe5c
+0000ae1b
+00001465
+ffffb701
+ffffff87
+ffffda48
+ffffeb87
+ffffddb7
+000064f2
+ffff32a5
+00001e41
+ffffdd7e
+00000e0f
+0000416b
+00006cf9
+ffffce97
+0000b206
+00007c1d
+ffff667d
+000013ff
+00007af1
+ffff862d
+ffff9653
+ffff5157
+fffff7cf
+000036b7
+ffffe51a
+ffffab95
+000076f5
--- a/tests/cases/reset.hex
+++ b/tests/cases/reset.hex
@@ -3,10 +3,10 @@
 0000020b
 e35d173d
 76e86be0
-40000010
+40030010
 00000000
 00000000
-80000134
+80000d34
 00000001
 0000003f
 80001263
@@ -529,7 +529,7 @@
 0000007f
 00000000
 00000000
-80000134
+80000d34
 00000000
 000000ae
 00000000
@@ -1052,7 +1052,7 @@
 000000ff
 00000000
 00000000
-80000134
+80000d34
 00000000
 0000012e
 00000000
@@ -1575,7 +1575,7 @@
 00000016
 00000000
 00000000
-80000134
+80000d34
 00000000
 00000045
 00000000
@@ -2098,7 +2098,7 @@
 0000003f
 00000000
 00000000
-80000134
+80000d34
 00000000
 0000006e
 00000000
@@ -2621,7 +2621,7 @@
 4000003f
 00f0000b
 80000000
-80000134
+80000d34
 00000001
 0000006e
 00000000
@@ -3144,7 +3144,7 @@
 4000000f
 00f0000b
 80000000
-80000134
+80000d34
 00000001
 0000003e
 00000000
@@ -3667,7 +3667,7 @@
 40000027
 00f0000b
 80000000
-80000134
+80000d34
 00000001
 00000056
 00000000
--- a/tests/cases/ring.hex
+++ b/tests/cases/ring.hex
@@ -3,10 +3,10 @@
 0000020b
 1a1cc760
 dce04518
-60000010
+60018010
 00000000
 00000000
-800001ab
+800007ab
 00000001
 0000003f
 80002f49
@@ -526,10 +526,10 @@
 fffff4a3
 5c26c819
 2190fbeb
-40000008
+40030008
 00000000
 00000000
-800011ab
+800017ab
 00000001
 00000037
 80000874
