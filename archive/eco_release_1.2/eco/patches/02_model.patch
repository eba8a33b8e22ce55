--- a/model/block.py
+++ b/model/block.py
@@ -16,6 +16,7 @@
 import arith
 import loops
 import registers as regs
+import vectors as vec
 from standards import DRM, ISDB, SYNC_WORDS, TMCC_SHIFT
 
 
@@ -33,6 +34,17 @@
 SEARCH_START_LATEST = 520
 LFSR_RESET = 0xACE1
 
+# Cycles that the specification gives exactly, from an event in the west input register:
+# a burst's end to the cycle that arms its search and to the first cycle of the running
+# search, a counted run's end to its count, and a last pilot to the last cycle in which a
+# restart drops that symbol's words. A restart less than START_TO_LOOPS cycles after a start
+# cell of its context leaves that burst's bank waiting in the RTL, so it is not modelled.
+END_TO_SEARCH_ARM = 8
+END_TO_SEARCH_RUN = 10
+RUN_END_TO_COUNT = 2
+PILOT_TO_RESTART = 19
+START_TO_LOOPS = 8
+
 
 @dataclass
 class Context:
@@ -51,24 +63,38 @@
     ctx_phase: int = 0
     update_window: tuple = (-1, -1)
     last_searched: int = -1
-    last_symbol: int = -1
     last_stream: int = None
     tmcc_word: int = 0
     tmcc_run: int = 0
     ruled_out: int = 0
+    candidate: tuple = None
+    recounted: bool = False
+    incoherent: bool = False
+    tracking_gains: bool = True
+    last_headless: bool = False
+    restart_window: tuple = (-1, -1)
 
     def state_word(self):
+        state = 1 if self.state == 2 and not self.tracking_gains else self.state
         return ((self.position % 4) << 24) | ((self.position & 0xFF) << 16) \
-            | ((self.offset & 0x7F) << 8) | (int(self.frame_known) << 2) | self.state
+            | ((self.offset & 0x7F) << 8) | (int(self.candidate is not None) << 5) \
+            | (int(self.recounted) << 4) | (int(self.incoherent) << 3) \
+            | (int(self.frame_known) << 2) | state
+
+    def restart_loops(self):
+        """Loop state invalid and history unusable, as at an acquisition."""
+        self.loop_valid = False
+        self.loop = loops.LoopState()
+        self.history_ok = False
+        self.incoherent = False
+        self.tracking_gains = False
 
     def acquire(self, offset):
         self.state = 1
         self.frame_known = True
         self.offset = offset
         self.position = 0
-        self.loop_valid = False
-        self.loop = loops.LoopState()
-        self.history_ok = False
+        self.restart_loops()
 
     def acquire_isdb(self, offset, keep_count):
         """ISDB-Tsb takes its frame from the TMCC word, so a search moves only the
@@ -78,20 +104,18 @@
         if not keep_count:
             self.position = 0
             self.frame_known = False
-        self.loop_valid = False
-        self.loop = loops.LoopState()
-        self.history_ok = False
+        self.restart_loops()
         self.tmcc_run = 0
         self.ruled_out = 0
 
     def release(self):
         self.state = 0
         self.frame_known = False
-        self.loop_valid = False
-        self.loop = loops.LoopState()
-        self.history_ok = False
+        self.restart_loops()
         self.tmcc_run = 0
         self.ruled_out = 0
+        self.candidate = None
+        self.recounted = False
 
     def advance_count(self, frame):
         self.position = (self.position + 1) % frame if frame else 0
@@ -119,6 +143,8 @@
     last_pilot_index: int = None
     stream: int = None
     position: int = 0
+    lead: int = 0
+    tracked: bool = False
 
 
 @dataclass
@@ -129,6 +155,7 @@
     phases: list
     pattern: list
     threshold: int
+    later: list = field(default_factory=list)
 
 
 class Block:
@@ -153,6 +180,7 @@
     def reset_registers(self):
         self.rw = {address: 0 for address in regs.writable_masks()}
         self.flags = 0
+        self.lost_context = 0
         self.search_last = 0
         self.contexts = [Context(c) for c in range(16)]
         self.bank_symbol = [None, None]
@@ -161,6 +189,7 @@
         self.completed_after = -1
         self.refused_end = -1000
         self.lfsr = LFSR_RESET
+        self.reset_framing()
 
     def control(self):
         return self.rw[regs.CONTROL]
@@ -168,8 +197,11 @@
     def config(self, c):
         return self.rw[regs.ctx_config(c)]
 
-    def write(self, t, address, data):
+    def write(self, t, address, data, performed=None):
+        """Host write that ends at t and takes effect in a cycle of performed, a window that
+        is a single cycle where the case knows it."""
         self.advance(t)
+        self.check_run(t, address)
         data &= 0xFFFFFFFF
         masks = regs.writable_masks()
         if address in masks:
@@ -180,8 +212,10 @@
                 if data & 1 and (data & 4 or not self.rw[address] & 1):
                     context.last_searched = -1
             self.rw[address] = data & masks[address]
+            if 0x040 <= address < 0x080 and address % 4 == 0 and data & 4:
+                self.restart(self.contexts[(address - 0x040) // 4], performed or (t, t))
         elif address == regs.FLAGS:
-            self.flags &= ~data & 0x1F
+            self.flags &= ~data & 0x3F
         elif regs.PILOT_LIST <= address < regs.PILOT_LIST + 512:
             words = list(self.pilot_list)
             words[address - regs.PILOT_LIST] = data
@@ -196,11 +230,12 @@
         """Expected value and mask of a read performed at t."""
         self.advance(t)
         self.check_quiet(t, address)
+        self.check_run(t, address)
         mask = 0xFFFFFFFF
         if address in self.rw:
             return self.rw[address], mask
         if address == regs.FLAGS:
-            return self.flags, mask
+            return self.flags | (self.lost_context << 8), mask
         if address == regs.INFO:
             return self.lanes | (self.passes << 8), mask
         if address == regs.SEARCH:
@@ -350,7 +385,9 @@
             self.refused_end = symbol.end
 
     def advance(self, t):
-        """Complete every search that has surely ended by t."""
+        """Complete every search that has surely ended by t, and end a run that a gap ended."""
+        if t > self.input_end:
+            self.send_run()
         while self.search is not None and self.search.end[1] <= t:
             self.complete_search()
 
@@ -377,35 +414,95 @@
         context = self.contexts[c]
         if symbol.research:
             if found and offset != context.offset:
-                self.acquire(c, offset, symbol)
+                self.acquire(search, offset)
             else:
                 context.state = 2
         elif found:
-            self.acquire(c, offset, symbol)
+            self.acquire(search, offset)
         elif symbol.standard == ISDB and context.state == 0:
             context.ruled_out |= 1 << (symbol.position % 4)
             if context.ruled_out == 0xF:
                 context.ruled_out = 0
 
 
-    def acquire(self, c, offset, symbol):
+    def acquire(self, search, offset):
+        """The searched symbol counts 0, and each later symbol of its context that the
+        search counted moves the count on from there."""
+        symbol = search.symbol
+        c = symbol.context
+        if any(search.end[0] <= cycle <= search.end[1] for cycle in search.later):
+            raise Ambiguous(f"a symbol of context {c} meets the end of its search")
+
+        # a run still open counts after the result
+        later = len(search.later) + int(self.held_run == c)
+        frame = self.rw[regs.std_frame(symbol.standard)]
         if symbol.standard == ISDB:
-            if self.contexts[c].last_symbol != symbol.burst:
-                raise Ambiguous(f"context {c} sent a symbol during its own search")
             self.contexts[c].acquire_isdb(offset, symbol.research)
+            if not symbol.research:
+                for n in range(later):
+                    self.contexts[c].advance_count(frame)
             return
         targets = [c]
         if self.control() & 2 and c in (0, 1):
             targets = [0, 1]
         for target in targets:
             context = self.contexts[target]
-            if target == c and context.last_symbol != symbol.burst:
-                raise Ambiguous(f"context {c} sent a symbol during its own search")
             # The partner's frame position is only defined when its latest burst
             # carries the same symbol as the searched one.
-            if target != c and context.last_stream != symbol.stream:
+            if target != c and (context.last_stream != symbol.stream or context.last_headless
+                                or later):
                 raise Ambiguous(f"partner {target} is not on the searched symbol of context {c}")
             context.acquire(offset)
+        for n in range(later):
+            self.contexts[c].advance_count(frame)
+
+    def count_in_search(self, c, cycle, run=False):
+        """A later symbol of the searched context, counted in cycle, moves the count that
+        the search gives it. A counted run does so only once the search runs."""
+        search = self.search
+        if search is None or search.symbol.context != c:
+            return
+        if run and cycle < search.symbol.end + 1 + END_TO_SEARCH_RUN:
+            self.log.append(f"run of context {c} counted at {cycle}, before its search runs")
+            return
+        search.later.append(cycle)
+
+    def restart(self, context, performed):
+        """CTX_CONFIG.restart, taking effect in a cycle of performed. A symbol of the context
+        that is still in its loop update is rotated as before, but its words are dropped when
+        the restart comes by PILOT_TO_RESTART cycles after its last pilot, and a burst whose
+        search is not armed yet ends as a burst of a context in acquisition."""
+        low, high = performed
+        context.restart_window = performed
+        for symbol in reversed(self.symbols):
+            if symbol.context != context.index or not symbol.tracked:
+                continue
+            pilot = symbol.pilot_cycle if symbol.pilot_cycle is not None else symbol.start
+            armed = symbol.end + 1 + END_TO_SEARCH_ARM
+            if low >= armed and low > pilot + PILOT_TO_RESTART:
+                break
+            if low != high:
+                raise Ambiguous(f"restart of context {context.index} in {low}..{high} meets "
+                                f"burst {symbol.burst}")
+            if low < symbol.start + 1 + START_TO_LOOPS or symbol.research:
+                raise Ambiguous(f"restart of context {context.index} at {low} meets the start "
+                                f"or search of burst {symbol.burst}")
+
+            # words
+            entry = next((e for e in self.corrections if e.get("burst") == symbol.burst), None)
+            if entry is not None and low <= pilot + PILOT_TO_RESTART:
+                self.corrections.remove(entry)
+                context.ctx_freq, context.ctx_drift, context.ctx_phase = entry["before"]
+                self.log.append(f"restart at {low} drops the words of burst {symbol.burst}")
+
+            # search at the burst's end
+            if low < armed:
+                if self.symbols[-1] is not symbol or \
+                        self.completed_searches and self.completed_searches[-1][5][1] >= symbol.end:
+                    raise Ambiguous(f"restart of context {context.index}: the search may have "
+                                    f"changed since the end of burst {symbol.burst}")
+                symbol.candidate = self.requesting(context.index)
+                self.written(symbol)
 
     def abandon(self, t):
         search = self.search
@@ -444,6 +541,80 @@
             return free[0]
         return None
 
+    # Framing of the west input
+
+    def reset_framing(self):
+        self.input_end = -1
+        self.open_burst = None
+        self.headless = None
+        self.remainder = None
+        self.held_run = None
+        self.run_window = None
+
+    def headless_cells(self, index, t, c, carrier, cells, stream):
+        """Cells from cycle t that come with no burst open, or that end the open burst of
+        another context below its expected carrier. Returns whether their run is counted."""
+        if self.open_burst is not None:
+            open_context, expected = self.open_burst
+            if open_context == c or carrier >= expected:
+                raise ValueError(f"burst {index}: headless cells inside the open burst of context "
+                                 f"{open_context} are not modelled")
+            self.open_burst = None
+            self.remainder = None
+            self.headless = None
+
+        control = self.control()
+        if control & 1:
+            self.flags |= regs.FLAG_NO_START
+        if self.headless is None or self.headless[0] != c:
+            self.send_run()
+        if self.headless is not None and self.headless[0] == c:
+            counted = self.headless[1]
+        elif self.remainder is not None and self.remainder == [c, carrier]:
+            counted = False
+            self.log.append(f"burst {index}: remainder of context {c}'s last burst")
+        elif control & 1 and self.config(c) & 1:
+            counted = True
+            self.count_headless(index, c, stream)
+            self.run_window = (c, t, -1)
+        else:
+            counted = False
+        if self.remainder is not None and self.remainder[0] == c:
+            self.remainder[1] += cells
+        self.headless = (c, counted)
+        if counted:
+            self.run_window = (c, self.run_window[1], t + cells)
+        return counted
+
+    def count_headless(self, index, c, stream):
+        """A headless run of context c counts as a symbol of it, as a dropped burst does."""
+        context = self.contexts[c]
+        standard_index = (self.config(c) >> 1) & 1
+        context.advance_count(self.rw[regs.std_frame(standard_index)])
+        context.last_stream = stream
+        context.last_headless = True
+        self.remainder = None
+        self.held_run = c
+        self.log.append(f"burst {index}: headless run counted for context {c}")
+
+    def send_run(self):
+        """The held run has ended other than in an accepted start of its context, so the
+        block flags it. The count itself was made at its first cell: the block makes it at
+        the run's end or through the late start, which is the same count for every later
+        symbol, and the reads in between are ambiguous."""
+        if self.held_run is not None:
+            self.flags |= regs.FLAG_LOST_START
+            self.lost_context = self.held_run
+            self.count_in_search(self.held_run, self.input_end + 1 + RUN_END_TO_COUNT, run=True)
+            self.held_run = None
+
+    def check_run(self, t, address):
+        if self.run_window is None:
+            return
+        c, low, high = self.run_window
+        if low <= t <= high + 8 and address in (regs.FLAGS, regs.ctx_state(c)):
+            raise Ambiguous(f"access to {address:03x} at {t} meets a counted run in {low}..{high}")
+
     # Bursts
 
     def burst(self, index, t, context_index, first_carrier, cells, fault=0, fault_index=0,
@@ -455,41 +626,88 @@
         if t + 1 <= self.reset_end:
             raise Ambiguous(f"burst {index} starts in core reset")
 
+        # a cycle without a cell since the last burst closes it, leaving a possible remainder
+        if t > self.input_end:
+            if self.open_burst is not None:
+                self.remainder = list(self.open_burst)
+            self.open_burst = None
+            self.headless = None
+            self.send_run()
+        elif t < self.input_end:
+            raise ValueError(f"burst {index} at {t} overlaps the burst before, which ends at {self.input_end}")
+
+        # cells before the start flag
+        lead = 0
+        if fault == vec.FAULT_NO_START:
+            lead = len(cells)
+        elif fault == vec.FAULT_LATE_START:
+            lead = fault_index
+            if not 1 <= lead < len(cells):
+                raise ValueError(f"burst {index}: late start at cell {lead} of {len(cells)}")
+        counted_before = False
+        if lead:
+            counted_before = self.headless_cells(index, t, context_index, first_carrier, lead, stream)
+            self.input_end = t + lead
+            if lead == len(cells):
+                return None
+            t += lead
+            first_carrier += lead
+            cells = cells[lead:]
+            fault = vec.FAULT_NONE
+        late = self.headless is not None and self.headless[0] == context_index and self.headless[1]
+        if lead and not late and counted_before:
+            raise AssertionError("a counted lead must be taken over by its late start")
+
+        # an accepted late start drops the run's flag, and any other start sends it
+        if late and self.control() & 1 and self.config(context_index) & 1:
+            self.held_run = None
+        self.send_run()
+
+        # the start cell opens a burst, taken or not, and ends any remainder
+        self.headless = None
+        self.remainder = None
+        self.open_burst = [context_index, first_carrier + len(cells)]
+        self.input_end = t + len(cells)
+        count = len(cells)
+        if fault == vec.FAULT_GAP and fault_index < len(cells):
+            count = fault_index
+            self.input_end += 1
+            self.open_burst = None
+            self.remainder = [context_index, first_carrier + count]
+            self.headless_cells(index, t + count + 1, context_index, first_carrier + count, len(cells) - count, stream)
+
         # ignored cells, then those that are taken, and flags of those that are not
         control = self.control()
         config = self.config(context_index)
         if not control & 1:
             self.log.append(f"burst {index} ignored")
             return None
-        if fault == 1:
-            self.flags |= regs.FLAG_NO_START
-            return None
         if not config & 1:
             self.log.append(f"burst {index} ignored")
             return None
-        count = len(cells)
-        if fault == 4:
-            count = fault_index
-            if count < len(cells):
-                self.flags |= regs.FLAG_NO_START
         taken = {}
         for i in range(count):
-            if fault in (2, 3) and i == fault_index:
+            if fault in (vec.FAULT_CARRIER, vec.FAULT_CONTEXT) and i == fault_index:
                 self.flags |= regs.FLAG_ORDER
                 continue
             taken[first_carrier + i] = cells[i]
 
-        # every start of an enabled context advances its count, bank or not
+        # every start of an enabled context advances its count, bank or not, except a late
+        # start, whose headless run has already counted
         standard_index = (config >> 1) & 1
         context = self.contexts[context_index]
-        context.advance_count(self.rw[regs.std_frame(standard_index)])
+        if t <= context.restart_window[1]:
+            raise Ambiguous(f"burst {index} at {t} meets the loop restart of context {context_index}")
+        self.count_in_search(context_index, t + 1)
+        if not late:
+            context.advance_count(self.rw[regs.std_frame(standard_index)])
+        context.last_headless = False
 
         bank = self.choose_bank(t, first_carrier)
         if bank is None:
             self.flags |= regs.FLAG_OVERRUN
             context.history_ok = False
             context.tmcc_run = 0
-            context.last_symbol = index
             context.last_stream = stream
             self.log.append(f"burst {index} dropped: no free bank")
             return None
@@ -507,16 +725,16 @@
 
         end_fill = t + count
         symbol = Symbol(index, context_index, standard_index, t, end_fill, bank, first_carrier, taken,
-                        received=count, stream=stream, position=context.position)
+                        received=count, stream=stream, position=context.position, lead=lead)
         self.bank_symbol[bank] = symbol
         self.symbols.append(symbol)
-        context.last_symbol = index
         context.last_stream = stream
 
         if context.state == 0:
             ruled_out = standard_index == ISDB and context.ruled_out >> (context.position % 4) & 1
             symbol.candidate = self.requesting(context_index) and not ruled_out
         else:
+            symbol.tracked = True
             self.track(symbol, context, standard, t)
         self.written(symbol)
         return symbol
@@ -554,7 +772,7 @@
                 raise Ambiguous(f"burst {symbol.burst} misses pilot {position} but not the last")
             phases.append(arith.bank_entry(symbol.taken[carrier]) & 0xFFFF)
         last_pilot_index = pilots[-1].carrier + d - symbol.first_carrier
-        symbol.last_pilot_index = last_pilot_index if complete else None
+        symbol.last_pilot_index = last_pilot_index + symbol.lead if complete else None
 
         if not complete:
             self.flags |= regs.FLAG_LOST_PILOT
@@ -571,24 +789,21 @@
             history = context.history
         fit_a = self.rw[regs.fit_a(s, q)]
         fit_b = self.rw[regs.fit_b(s, q)]
-        estimate = loops.estimate(pilots, phases, first, fit_a, fit_b, history, sigma_prev)
+        config = self.config(c)
+        estimate = loops.estimate(pilots, phases, first, fit_a, fit_b, history, sigma_prev,
+                                  loops.guard_term(d, config >> 16))
 
         state = context.loop if context.loop_valid else loops.LoopState()
         control = self.control()
-        config = self.config(c)
+        gains = self.rw[regs.ctx_gains(c)]
         advance = loops.predicted_advance(state, d, config >> 16)
         valid, bit = loops.tmcc_decision(pilots, estimate.errors, history, advance)
-        update = loops.loop_update(state, estimate, d, config >> 16,
-                                   self.rw[regs.ctx_gains(c)], (control >> 4) & 0xF)
+        update = loops.loop_update(state, estimate, d, config >> 16, gains, (control >> 4) & 0xF)
         research = context.state == 1 and self.research_due(c)
-        context.loop = update.state
-        context.loop_valid = True
         context.history = estimate.errors
         context.history_phase = q
         context.history_ok = True
-        context.ctx_freq = update.corr_freq
-        context.ctx_drift = update.corr_drift
-        context.ctx_phase = update.ctx_phase
+
         # frame from the TMCC word, from the next symbol on
         frame_mark = context.position == 0 and context.frame_known
         if valid:
@@ -596,16 +811,35 @@
             context.tmcc_run = min(context.tmcc_run + 1, 16)
         else:
             context.tmcc_run = 0
-        if context.tmcc_run == 16 and context.tmcc_word in SYNC_WORDS and not context.frame_known:
-            context.position = (context.position + 16 - symbol.position) % frame if frame else 0
-            context.frame_known = True
-            self.log.append(f"burst {symbol.burst}: context {c} finds TMCC word {context.tmcc_word:04x}")
+        restart = False
+        if context.tmcc_run == 16 and context.tmcc_word in SYNC_WORDS:
+            restart = self.sync_word(symbol, context, frame)
 
         pilot_cycle = symbol.start + last_pilot_index + 1
         symbol.pilot_cycle = pilot_cycle
         context.update_window = (pilot_cycle + PILOT_TO_UPDATE[0], pilot_cycle + PILOT_TO_UPDATE[1])
-        self.corrections.append({"context": c, "freq": update.corr_freq, "drift": update.corr_drift,
-                                 "window": context.update_window})
+
+        # a count move restarts the loops before this symbol's own update is written back,
+        # so the update only turns the symbol
+        if restart:
+            if research:
+                raise Ambiguous(f"burst {symbol.burst}: a count move meets the confirming search")
+            context.restart_loops()
+            context.restart_window = (pilot_cycle, pilot_cycle + PILOT_TO_UPDATE[1])
+        else:
+            before = (context.ctx_freq, context.ctx_drift, context.ctx_phase)
+            context.loop = update.state
+            context.loop_valid = True
+            context.ctx_freq = update.corr_freq
+            context.ctx_drift = update.corr_drift
+            context.ctx_phase = update.ctx_phase
+            context.incoherent = update.coast
+            if update.coast:
+                self.log.append(f"burst {symbol.burst}: context {c} is incoherent and coasts")
+            context.tracking_gains = update.state.count >= (gains >> 24) & 0xFF
+            self.corrections.append({"context": c, "freq": update.corr_freq, "drift": update.corr_drift,
+                                     "window": context.update_window, "burst": symbol.burst,
+                                     "before": before})
 
         # rotation
         symbol.estimated = True
@@ -628,6 +862,35 @@
         self.east.append({"burst": symbol.burst, "cells": cells, "cut_ok": False,
                           "pilot_cycle": pilot_cycle, "rotation": start})
 
+    def sync_word(self, symbol, context, frame):
+        """A match of either synchronization word on the symbol of count x. Returns whether
+        it moves the count of a context that knows its frame or confirms a first match
+        that is not a multiple of 4, which restarts the loops."""
+        c = context.index
+        x = symbol.position
+        form = SYNC_WORDS.index(context.tmcc_word)
+        if context.frame_known and frame and (16 - x) % frame == 0:
+            context.candidate = None
+            return False
+        direct = not context.frame_known and x % 4 == 0
+        confirmed = context.candidate is not None and context.candidate[0] == x \
+            and context.candidate[1] != form
+        if not direct and not confirmed:
+            context.candidate = (x, form)
+            self.log.append(f"burst {symbol.burst}: context {c} TMCC word {context.tmcc_word:04x} "
+                            f"at count {x} awaits confirmation")
+            return False
+        context.candidate = None
+        context.position = (context.position + 16 - x) % frame if frame else 0
+        context.frame_known = True
+        if direct:
+            self.log.append(f"burst {symbol.burst}: context {c} finds TMCC word {context.tmcc_word:04x}")
+            return False
+        context.recounted = True
+        self.log.append(f"burst {symbol.burst}: context {c} confirms TMCC word "
+                        f"{context.tmcc_word:04x} at count {x} and moves its count")
+        return True
+
     def finish(self, t):
         self.advance(t)
         if self.search is not None:
--- a/model/cases.py
+++ b/model/cases.py
@@ -4,8 +4,8 @@
 import registers as regs
 import vectors as vec
 from block import SEARCH_PASS
-from session import HOST_OP, Session
-from standards import DRM, ISDB, STANDARDS
+from session import HOST_OP, Session, gains_word
+from standards import DRM, ISDB, STANDARDS, SYNC_WORDS
 from stimulus import Channel
 
 HOST_OP_AFTER_RESET = 2 * HOST_OP
@@ -276,11 +276,14 @@
 # Run 5
 
 def timing_slope():
-    """A large timing slope from the start, with no frequency error."""
+    """Large timing slopes from the start, with no frequency error: ISDB-Tsb at 0.03
+    and 0.038 turn a carrier is past the 1/48 at which the 24-carrier gaps of
+    release 1.1 unwrap wrongly. Then the slope field of CTX_PHASE is driven past
+    its positive end."""
     session = Session("timing_slope", 55, reg_phase_ps=9900)
     session.frame = [8, 16]
     setup(session)
-    plan = {6: (DRM, 2, 0.012), 11: (ISDB, -4, 0.02)}
+    plan = {6: (DRM, 2, 0.012), 11: (ISDB, -4, 0.02), 12: (ISDB, 5, 0.03), 13: (ISDB, 7, 0.038)}
     for c, (standard, offset, slope) in plan.items():
         session.configure_context(c, standard)
     session.enable()
@@ -288,16 +291,44 @@
         session.transmitter(c, standard, Channel(offset=offset, slope=slope, noise=60)).position = 0
     t = session.host_free + 200
     t = acquire_all(session, plan, t, rounds=12)
-    t, _ = round_robin(session, list(plan), t, 44, 1100, jitter=200)
+    t, _ = round_robin(session, list(plan), t, 64, 1100, jitter=200)
     session.idle_until(t)
     final_reads(session, plan)
-    for c in plan:
+    for c, (standard, offset, slope) in plan.items():
         words = [e["freq"] for e in session.block.corrections if e["context"] == c]
-        worst = max(abs(arith.wrap(word, 24)) for word in words[-20:])
+        worst = max(abs(arith.wrap(word, 24)) for word in words[-8:])
         assert worst < 0.002 * 2 ** 24, f"frequency word of context {c} reaches {worst}"
+        estimate = arith.wrap(session.block.contexts[c].ctx_phase >> 16, 16) / 2 ** 19
+        assert abs(estimate - slope) < 0.002, f"context {c} tracks a slope of {estimate:.4f}"
+    t = slope_saturation(session, 6, session.host_free + 200)
     return session.finish(t + 500), session
 
 
+def slope_saturation(session, c, t):
+    """The slope field of CTX_PHASE saturates at its positive end. With the fit
+    constants of the specification the DRM+ unwrap over 8 carriers keeps the fitted
+    slope below 1/16 turn a carrier, the field's end, so the host writes each DRM+
+    FIT_B with its exponent 3 lower, which scales the fitted slope by 8, and the
+    context at 0.012 reads as about 0.1. The phase gain shift is 0, so the slope
+    follows the fit at once, and the drift gain shift 15 keeps the drift words
+    from steering the slope back."""
+    session.idle_until(t)
+    session.write(regs.ctx_gains(c), gains_word((0, 3, 15), (0, 5, 15), 6))
+    for q in range(4):
+        session.write(regs.fit_b(DRM, q), session.block.rw[regs.fit_b(DRM, q)] - (3 << 28))
+    t = session.host_free + 200
+    saturated = 0
+    for n in range(5):
+        symbol, t = session.burst_when_clear(c, t)
+        t += 1100
+        session.idle_until(t)
+        saturated += session.expect(regs.ctx_phase(c)) >> 16 == 0x7FFF
+        t = session.host_free + 200
+    assert saturated >= 3, "slope_saturation: the slope field does not saturate"
+    final_reads(session, [c])
+    return session.host_free + 200
+
+
 # Run 6
 
 def acquire_all(session, plan, t, spacing=None, rounds=8):
@@ -690,9 +721,9 @@
 # Run 11
 
 def malformed():
-    """Input errors: no start flag, carriers out of order, a change of context
-    inside a burst, a gap, a burst cut before its last pilot, and bursts while
-    the block or the context is disabled."""
+    """Input errors: no start flag, a start flag one cell late, carriers out of
+    order, a change of context inside a burst, a gap, a burst cut before its last
+    pilot, and bursts while the block or the context is disabled."""
     session = Session("malformed", 121, reg_phase_ps=1900)
     session.frame = [8, 16]
     setup(session)
@@ -705,7 +736,8 @@
     t = acquire_all(session, plan, session.host_free + 200)
 
     cases_list = [
-        (0, dict(fault=vec.FAULT_NO_START), regs.FLAG_NO_START),
+        (0, dict(fault=vec.FAULT_NO_START), regs.FLAG_NO_START | regs.FLAG_LOST_START),
+        (9, dict(fault=vec.FAULT_LATE_START, fault_index=1), regs.FLAG_NO_START | regs.FLAG_LOST_START),
         (9, dict(fault=vec.FAULT_CARRIER, fault_index=3), regs.FLAG_ORDER),
         (0, dict(fault=vec.FAULT_CONTEXT, fault_index=490), regs.FLAG_ORDER),
         (9, dict(fault=vec.FAULT_GAP, fault_index=100), regs.FLAG_NO_START | regs.FLAG_LOST_PILOT),
@@ -952,3 +984,249 @@
 
 
 RUNS["isdb_frame"] = isdb_frame
+
+
+# Release 1.2: ISDB-Tsb count and unwrap
+# Each case is a session of its own, so that the bench can play it alone after a
+# power-on reset, or behind the run that it belongs to.
+
+def eco_session(name, seed, standards=(ISDB,)):
+    session = Session(name, seed, reg_phase_ps=11900)
+    session.frame = [8, TMCC_FRAME]
+    setup(session, standards=standards)
+    return session
+
+
+def lose_burst(session, c, t):
+    """The context's next symbol is lost before the block. The transmitter moves on,
+    and the vectors keep a burst of no cells so that the bench counts the symbol."""
+    tx = session.transmitters[c]
+    tx.symbol(tx.position)
+    tx.position = (tx.position + 1) % tx.frame
+    session.at(t)
+    session.spacing_ok[len(session.vectors.bursts)] = True
+    session.vectors.bursts.append(vec.Burst(t, c, 0, []))
+
+
+def framed_isdb(session, plan, t):
+    """ISDB-Tsb contexts of the plan acquired, with their frame found."""
+    session.idle_until(t)
+    tmcc_contexts(session, plan)
+    t = acquire_all(session, plan, max(t, session.host_free + 200), rounds=16)
+    return until_framed(session, list(plan), t, 1100)
+
+
+def to_position(session, c, position, t, spacing=1100):
+    """Bursts of context c until its transmitter's next symbol is at the frame position."""
+    while session.transmitters[c].position != position:
+        symbol, t = session.burst_when_clear(c, t)
+        t += spacing
+    return t
+
+
+def check_count(session, c):
+    """The generator refuses a case whose context does not end on the transmitter's
+    count with its frame known."""
+    context = session.block.contexts[c]
+    tx = session.transmitters[c]
+    true_position = (tx.position - 1) % tx.frame
+    if not context.frame_known or context.position != true_position:
+        raise ValueError(f"{session.name}: context {c} ends at count {context.position}, "
+                         f"frame known {context.frame_known}, on symbol {true_position}")
+
+
+def lost_start():
+    """Row 27: context 5 knows its frame and loses the start cell of its burst at
+    frame position 7. The headless burst is counted, so the count, the pilot phase
+    and cell_out_frame stay right."""
+    session = eco_session("lost_start", 141)
+    t = framed_isdb(session, {5: (16, 0, 6)}, session.host_free + 200)
+    t = to_position(session, 5, 7, t)
+    session.burst(5, t, fault=vec.FAULT_NO_START)
+    t += 1100
+    session.idle_until(t)
+    session.expect(regs.FLAGS)
+    session.expect(regs.ctx_state(5))
+    session.write(regs.FLAGS, 0x3F)
+    t = session.host_free + 200
+    t, _ = round_robin(session, [5], t, TMCC_FRAME - 4, 1100)
+    session.idle_until(t)
+    final_reads(session, [5])
+    check_count(session, 5)
+    return session.finish(t + 500), session
+
+
+def gap_in_burst():
+    """E1: a one-cycle gap at cell 300 of a burst of context 5, which knows its frame.
+    The cells after the gap are the burst's own remainder and are not counted as a
+    symbol. The malformed run has the same for DRM+."""
+    session = eco_session("gap_in_burst", 142)
+    t = framed_isdb(session, {5: (16, 1, -4)}, session.host_free + 200)
+    symbol, t = session.burst_when_clear(5, t, fault=vec.FAULT_GAP, fault_index=300)
+    t += 1100
+    session.idle_until(t)
+    session.expect(regs.FLAGS)
+    session.expect(regs.ctx_state(5))
+    session.write(regs.FLAGS, 0x3F)
+    t = session.host_free + 200
+    t, _ = round_robin(session, [5], t, TMCC_FRAME, 1100)
+    session.idle_until(t)
+    final_reads(session, [5])
+    check_count(session, 5)
+    return session.finish(t + 500), session
+
+
+def start_one_cell_late():
+    """E1: a start flag one cell late on a burst of context 5, which knows its frame.
+    The headless first cell is counted and flagged, and the start right behind it
+    takes the count over, so the symbol is counted once. The malformed run has the
+    same for DRM+."""
+    session = eco_session("start_one_cell_late", 143)
+    t = framed_isdb(session, {5: (16, 0, 2)}, session.host_free + 200)
+    symbol, t = session.burst_when_clear(5, t, fault=vec.FAULT_LATE_START, fault_index=1)
+    t += 1100
+    session.idle_until(t)
+    session.expect(regs.FLAGS)
+    session.expect(regs.ctx_state(5))
+    session.write(regs.FLAGS, 0x3F)
+    t = session.host_free + 200
+    t, _ = round_robin(session, [5], t, TMCC_FRAME, 1100)
+    session.idle_until(t)
+    final_reads(session, [5])
+    check_count(session, 5)
+    return session.finish(t + 500), session
+
+
+def back_to_back():
+    """E5: a burst of context 7 follows one of context 4 with no idle cycle and loses
+    its start cell. Its first cell lies below the open burst's next carrier, so it
+    ends that burst and counts for context 7."""
+    session = eco_session("back_to_back", 144)
+    t = framed_isdb(session, {4: (16, 1, 3), 7: (12, 0, -9)}, session.host_free + 200)
+    t = to_position(session, 7, 9, t)
+    t += 2000
+    first = session.burst(4, t)
+    t += len(session.vectors.bursts[-1].cells)
+    session.burst(7, t, fault=vec.FAULT_NO_START)
+    t += 3000
+    session.idle_until(t)
+    session.expect(regs.FLAGS)
+    session.expect(regs.ctx_state(4))
+    session.expect(regs.ctx_state(7))
+    session.write(regs.FLAGS, 0x3F)
+    t = session.host_free + 200
+    t, _ = round_robin(session, [7, 4], t, 28, 1100)
+    session.idle_until(t)
+    final_reads(session, [4, 7])
+    check_count(session, 4)
+    check_count(session, 7)
+    assert first is not None
+    return session.finish(t + 500), session
+
+
+def lost_burst():
+    """E3: a whole burst of tracking context 5 is lost upstream at frame position 14.
+    Its pilots are incoherent from the next symbol on, so its loops and west words
+    hold, until a word match at the slipped count, confirmed a frame later by the
+    other form, moves the count and restarts the loops."""
+    session = eco_session("lost_burst", 145)
+    t = framed_isdb(session, {5: (16, 1, -2)}, session.host_free + 200)
+    t = to_position(session, 5, 14, t)
+    lose_burst(session, 5, t)
+    t += 1100
+    for n in range(3):
+        symbol, t = session.burst_when_clear(5, t)
+        t += 1100
+    session.idle_until(t)
+    session.expect(regs.ctx_state(5))
+    session.expect(regs.ctx_freq(5))
+    t = session.host_free + 200
+    for frame in range(2):
+        t, _ = round_robin(session, [5], t, TMCC_FRAME, 1100)
+        session.idle_until(t)
+        session.expect(regs.ctx_state(5))
+        t = session.host_free + 200
+    t, _ = round_robin(session, [5], t, 6, 1100)
+    session.idle_until(t)
+    final_reads(session, [5])
+    check_count(session, 5)
+    return session.finish(t + 500), session
+
+
+def restart_slope():
+    """E2: context 9 tracks at +0.030 turn a carrier, is restarted onto a station at
+    -0.025, and the first estimate after the new acquisition is discarded (burst
+    cut before its last pilot). The second symbol must not unwrap about the stale
+    slope."""
+    session = eco_session("restart_slope", 146)
+    session.configure_context(9, ISDB)
+    session.enable()
+    tx = session.transmitter(9, ISDB, Channel(offset=5, frequency=0.02, slope=0.030, noise=50))
+    tx.position = 0
+    t = acquire_all(session, {9: None}, session.host_free + 200, rounds=16)
+    t, _ = round_robin(session, [9], t, 12, 1100)
+    session.idle_until(t)
+    session.expect(regs.ctx_phase(9))
+    session.write(regs.ctx_config(9), regs.config_word(True, ISDB, 16384, restart=True))
+    tx.slope = -0.025
+    tx.channel.offset = -7
+    t = acquire_all(session, {9: None}, session.host_free + 200, rounds=16)
+    symbol, t = session.burst_when_clear(9, t, keep=300)
+    t += 1100
+    session.idle_until(t)
+    session.expect(regs.FLAGS)
+    session.write(regs.FLAGS, 0x3F)
+    t = session.host_free + 200
+    t, _ = round_robin(session, [9], t, 24, 1100)
+    session.idle_until(t)
+    final_reads(session, [9])
+    slope = arith.wrap(session.block.contexts[9].ctx_phase >> 16, 16) / 2 ** 19
+    assert abs(slope + 0.025) < 0.002, f"restart_slope: context 9 tracks a slope of {slope:.4f}"
+    return session.finish(t + 500), session
+
+
+def false_word():
+    """E4 while the frame is known, on frames of 240 symbols: the TMCC content holds
+    form w0 at frame positions 17 to 32 in every frame, as repeating parameters
+    would. Context 5 finds its frame from the true word at position 16, and the
+    false word then matches at count 32, which must wait for a confirmation by the
+    other form (CTX_STATE[5]) and move nothing. Count 32 is also the one at which
+    the count plus STD_FRAME reaches 272, whose low eight bits are the right count
+    16, so the right-count test must use all nine bits of that sum."""
+    session = Session("false_word", 149, reg_phase_ps=11900)
+    session.frame = [8, 240]
+    setup(session, standards=(ISDB,))
+    tmcc_contexts(session, {5: (236, 0, 3)})
+    tx = session.transmitters[5]
+    content = [int(b) for b in session.rng.integers(0, 2, 223)]
+    form = [(SYNC_WORDS[0] >> (15 - i)) & 1 for i in range(16)]
+    for frame_index in range(3):
+        word = SYNC_WORDS[(tx.first_word + frame_index) % 2]
+        bits = [0] + [(word >> (15 - i)) & 1 for i in range(16)]
+        tx.frame_bits[frame_index] = bits + form + content[:207]
+    context = session.block.contexts[5]
+    t = acquire_all(session, {5: None}, session.host_free + 200, rounds=16)
+    while not context.frame_known:
+        symbol, t = session.burst_when_clear(5, t)
+        t += 1100
+    t = to_position(session, 5, 34, t)
+    session.idle_until(t)
+    session.expect(regs.ctx_state(5))
+    assert context.candidate is not None, "false_word: the false word leaves no candidate"
+    t = session.host_free + 200
+    t, _ = round_robin(session, [5], t, 4, 1100)
+    session.idle_until(t)
+    final_reads(session, [5])
+    check_count(session, 5)
+    return session.finish(t + 500), session
+
+
+RUNS.update({
+    "false_word": false_word,
+    "lost_start": lost_start,
+    "gap_in_burst": gap_in_burst,
+    "start_one_cell_late": start_one_cell_late,
+    "back_to_back": back_to_back,
+    "lost_burst": lost_burst,
+    "restart_slope": restart_slope,
+})
--- a/model/loops.py
+++ b/model/loops.py
@@ -61,13 +61,35 @@
     m: int
     m_valid: bool
     errors: list
+    coherence: int = 0
+    incoherent: bool = False
 
 
-def estimate(pilots, phases, first, fit_a, fit_b, history, sigma_prev):
+# Steps between fit pilots up to this many carriers are unwrapped about zero
+SHORT_STEP = 12
+
+# A symbol is incoherent when its coherence sum stays below this much per pilot
+# with a partner, that is below a mean cosine of about one half
+COHERENCE_SHARE = 64
+
+
+def unwrap_reference(gap, previous_gap, previous_step):
+    """Expected unwrapped step of a long gap: the step before, scaled by the gap ratio."""
+    if gap <= SHORT_STEP or not previous_gap:
+        return 0
+    if gap == previous_gap:
+        return previous_step
+    if gap == 2 * previous_gap:
+        return wrap(2 * previous_step, 22)
+    return 0
+
+
+def estimate(pilots, phases, first, fit_a, fit_b, history, sigma_prev, guard=0):
     """Fit of one symbol.
 
     pilots are the list words' fields in list order, phases the CORDIC phases of
-    their cells, history the previous symbol's errors or None when unusable.
+    their cells, history the previous symbol's errors or None when unusable, and
+    guard the loops' guard term g, against which the coherence sum is taken.
     """
     m1 = fit_a & 0xFFFF
     m2 = (fit_a >> 16) & 0xFFFF
@@ -81,8 +103,12 @@
     sum_xu = 0
     count_h = 0
     sum_h = 0
+    coherence = 0
     u = 0
     previous_error = None
+    previous_carrier = None
+    previous_gap = 0
+    previous_step = 0
     for i, (pilot, phase) in enumerate(zip(pilots, phases)):
         # TMCC entries keep their phase in the history and stay out of the fit
         if pilot.tmcc:
@@ -92,9 +118,17 @@
         error = wrap(phase - pilot.reference, 16)
         if previous_error is None:
             u = error
+            previous_gap = 0
+            previous_step = 0
         else:
-            u = wrap(u + wrap(error - previous_error, 16), 22)
+            gap = pilot.carrier - previous_carrier
+            reference = unwrap_reference(gap, previous_gap, previous_step)
+            step = wrap(reference + wrap(error - previous_error - reference, 16), 22)
+            u = wrap(u + step, 22)
+            previous_gap = gap
+            previous_step = step
         previous_error = error
+        previous_carrier = pilot.carrier
         errors.append(error)
         x = wrap(pilot.carrier - first, 10)
         count += 1
@@ -106,12 +140,19 @@
             h = wrap(error - previous - ((pilot.shift * sigma_prev) >> 3), 16)
             count_h += 1
             sum_h = wrap(sum_h + h, 22)
+            coherence += COS_TABLE[((h - guard) & 0xFFFF) >> 10]
 
     t = sum_xu >> 8
     b = wrap(((t * m1) >> (e + 4)) - ((sum_u * m2) >> (e + 4)), 24)
     a = wrap(((sum_u * m3) >> 14) - ((t * m2) >> (e + 4)), 16)
     m = wrap((sum_h * m4) >> 11, 16)
-    return Estimate(a, b, m, history is not None and count_h > 0, errors)
+    m_valid = history is not None and count_h > 0
+    incoherent = m_valid and coherence < COHERENCE_SHARE * count_h
+    return Estimate(a, b, m, m_valid, errors, coherence, incoherent)
+
+
+def guard_term(offset, guard):
+    return wrap(offset * guard, 16)
 
 
 def predicted_advance(state, offset, guard):
@@ -161,6 +202,7 @@
     corr_freq: int = 0
     corr_drift: int = 0
     ctx_phase: int = 0
+    coast: bool = False
 
 
 def gain_shifts(gains, count):
@@ -169,10 +211,16 @@
     return (gains >> 12) & 0xF, (gains >> 16) & 0xF, (gains >> 20) & 0xF
 
 
+def coasts(state, est, gains):
+    """An incoherent symbol holds the loops once they run on the tracking gains."""
+    return est.incoherent and state.count >= (gains >> 24) & 0xFF
+
+
 def loop_update(state, est, offset, guard, gains, delay):
     """One symbol's update; returns the outputs and the state to write back."""
     big_l = delay if delay else 1
     gp, gf, gd = gain_shifts(gains, state.count)
+    coast = coasts(state, est, gains)
 
     # guard term
     g = wrap(offset * guard, 16)
@@ -184,13 +232,15 @@
         eps_s = 0
     else:
         eps_p = wrap((est.a << 8) - state.p, 24)
-        theta = wrap(state.p + (eps_p >> gp), 24)
         eps_s = wrap((est.b << 8) - state.s, 32)
+        if coast:
+            eps_p = eps_s = 0
+        theta = wrap(state.p + (eps_p >> gp), 24)
         sigma = wrap(state.s + (eps_s >> gp), 32)
 
     # frequency
     f1 = state.f
-    if state.primed and est.m_valid:
+    if state.primed and est.m_valid and not coast:
         mu = wrap(est.m - g, 16)
         f1 = state.f + (((mu << 8) - state.f) >> gf)
         assert -(1 << 23) <= f1 < (1 << 23)
@@ -207,7 +257,7 @@
         f2, d2 = f1, d1
 
     # sending
-    if hold1 == 0:
+    if hold1 == 0 and not coast:
         wf = sat(state.wf + f2, 24)
         wd = sat(state.wd + d2, 24)
         pf = wf - state.wf
@@ -235,7 +285,7 @@
         pf=pf,
         pd=pd,
     )
-    update = Update(theta, sigma, new)
+    update = Update(theta, sigma, new, coast=coast)
     update.rotation_phase = (theta >> 8) & 0xFFFF
     update.rotation_slope = (sigma >> 8) & 0xFFFFFF
     update.corr_freq = wf & 0xFFFFFF
--- a/model/registers.py
+++ b/model/registers.py
@@ -13,6 +13,7 @@
 FLAG_ORDER = 1 << 2
 FLAG_LOST_PILOT = 1 << 3
 FLAG_SEARCH_ABANDONED = 1 << 4
+FLAG_LOST_START = 1 << 5
 
 PILOT_LIST = 0x400
 PATTERN = [0x800, 0xA00]
--- a/model/session.py
+++ b/model/session.py
@@ -74,11 +74,13 @@
         busy = self.block.search is not None or self.block.bank_symbol != [None, None]
         return HOST_SRAM_OP if address >= 0x400 and busy else HOST_OP
 
-    def write(self, address, data, at=None, duration=None):
+    def write(self, address, data, at=None, duration=None, performed=None):
+        """performed is the cycle in which the write takes effect, where the case knows it
+        from the RTL. Without it the write may take effect in any cycle of its operation."""
         if duration is None:
             duration = self.access_time(address)
         window = self.operation(vec.OP_WRITE, address, data, at=at, duration=duration)
-        self.block.write(window[1], address, data)
+        self.block.write(window[1], address, data, (performed, performed) if performed is not None else window)
         return window
 
     def expect(self, address, at=None, duration=None):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -208,9 +208,6 @@
     assert max(abs(w[0]) for w in words[-20:]) < 0.005 * 2 ** 24
 
 
-@pytest.mark.xfail(strict=True, reason="listed miss: the ISDB-Tsb pilot list leaves out the three "
-                   "scattered pilots beside TMCC carriers, so its 24-carrier gaps unwrap only below "
-                   "a slope of about 0.02 turn a carrier (design review)")
 def test_large_timing_slope_keeps_frequency_word_small():
     """A timing slope from acquisition on, and no frequency error. Without the shift
     term the ISDB-Tsb case would send about 0.07 turn a symbol west."""
@@ -220,9 +217,6 @@
         assert max(abs(w[0]) for w in words[-20:]) < 0.002 * 2 ** 24
 
 
-@pytest.mark.xfail(strict=True, reason="listed miss: the ISDB-Tsb pilot list leaves out the three "
-                   "scattered pilots beside TMCC carriers, so its 24-carrier gaps unwrap only below "
-                   "a slope of about 0.02 turn a carrier (design review)")
 def test_history_shift_term_removes_the_slope_between_moved_pilots():
     """Scattered pilots move by t carriers a symbol. A steady slope s puts s*t
     between a pilot and its previous position, and the shift term takes it out of
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -17,6 +17,7 @@
 FAULT_CARRIER = 2
 FAULT_CONTEXT = 3
 FAULT_GAP = 4
+FAULT_LATE_START = 5
 
 RESET_CORE = 1
 RESET_REG = 2
