#!/usr/bin/env python3
import argparse
import sys

from field import FIELD

SIZE = 128
EPOCH = 128
SET_MEMS = 6
HD_MEMS = 4
DQ = 16
DH = 17
DR = 4
LANE_AGES = {3: (2, 3, 5), 4: (2, 3, 4, 5)}
# A record transfer keeps the sender busy until its acknowledge is back. The request passes the
# receiver's two synchronizer flops and its last-seen toggle, and the acknowledge passes the sender's
# two, which takes two to four pclk periods and up to three clk cycles.
TRANSFER_PCLK = (2, 4)
TRANSFER_CLK = 3
EVENTS_A_CYCLE = 7
COUNTER_NAMES = (
    "blocks", "fail_blocks", "fail_components", "corrected_bits",
    "retries_issued", "retries_ok", "deferred", "bubbles",
    "dropped_retries", "frame_errors",
    "last_fail_components", "last_retries_issued", "last_retries_ok",
)


def circular_distance(a, b):
    d = (a - b) % SIZE
    return min(d, SIZE - d)


def two_smallest(keys):
    keys = sorted(keys)
    return keys[0], keys[1]


class Row:
    __slots__ = ("data", "rel", "syn", "keys")

    def __init__(self, field, data, rel):
        self.data = data
        self.rel = rel
        syn = 0
        pos_syn = field.pos_syn
        word = data
        col = 0
        while word:
            if word & 1:
                syn ^= pos_syn[SIZE + col]
            word >>= 1
            col += 1
        self.syn = syn
        first = second = (4, 0)
        for col in range(SIZE):
            key = (rel >> (2 * col) & 3, SIZE + col)
            if key < second:
                if key < first:
                    first, second = key, first
                else:
                    second = key
        self.keys = (first, second)


class ColumnState:
    def __init__(self, field, rows):
        pos_syn = field.pos_syn
        self.syn = [0] * SIZE
        firsts = [(4, 0)] * SIZE
        seconds = [(4, 0)] * SIZE
        for q, row in enumerate(rows):
            word = row.data
            col = 0
            while word:
                if word & 1:
                    self.syn[col] ^= pos_syn[q]
                word >>= 1
                col += 1
            rel = row.rel
            for col in range(SIZE):
                r = rel >> (2 * col) & 3
                # later rows only win on a strictly smaller reliability
                if r < seconds[col][0]:
                    if r < firsts[col][0]:
                        seconds[col] = firsts[col]
                        firsts[col] = (r, q)
                    else:
                        seconds[col] = (r, q)
        self.keys = list(zip(firsts, seconds))


class SetUnit:
    def __init__(self, memory, depth):
        self.words = memory
        self.clean = [True] * SIZE
        self.plain_clean = [True] * SIZE
        self.queue = [None] * depth
        self.picks = []
        self.writes = {}

    def valid_count(self):
        return sum(1 for entry in self.queue if entry is not None)

    def pickable(self, t, slot):
        recent = set(comp for when, comp in self.picks if t - 7 <= when <= t - 1)
        for index, entry in enumerate(self.queue):
            if entry is None:
                continue
            comp = entry[0]
            if circular_distance(comp, slot) <= 7 or comp in recent:
                continue
            return index
        return None

    def schedule_write(self, cycle, comp, word, source):
        if cycle in self.writes:
            raise AssertionError("set memory write collision at %d" % cycle)
        self.writes[cycle] = (comp, word, source)


class Lane:
    def __init__(self, index, age):
        self.index = index
        self.age = age
        self.reads = {}
        self.fifo = []


class Session:
    def __init__(self, model, t0):
        self.model = model
        self.field = model.field
        self.t0 = t0
        self.end = None
        self.rows = []
        self.columns = {}
        self.units = [SetUnit(model.set_memory[m], model.dq) for m in range(SET_MEMS)]
        self.lanes = [Lane(i, age) for i, age in enumerate(LANE_AGES[model.lanes])]
        self.lane_of_age = {lane.age: lane for lane in self.lanes}
        self.engine = {}
        self.flipq = [[None] * model.dh for _ in range(HD_MEMS)]
        self.hd_writes = {}
        self.hd_inflight = [None] * HD_MEMS
        self.mods = {}
        self.drops = {}
        self.taken_bits = {}
        self.issued = {}
        self.succeeded = {}
        self.dropped = {}
        self.stats = model.stats
        self.tally = {}
        self.shadow = []

    def add_row(self, data, rel):
        self.rows.append(Row(self.field, data, rel))
        self.shadow.append(data)

    def true_syndrome(self, s, c):
        pos_syn = self.field.pos_syn
        syn = 0
        base = (s - 1) * EPOCH
        for q in range(SIZE):
            if self.shadow[base + q] >> c & 1:
                syn ^= pos_syn[q]
        word = self.shadow[s * EPOCH + c]
        col = 0
        while word:
            if word & 1:
                syn ^= pos_syn[SIZE + col]
            word >>= 1
            col += 1
        return syn

    def live(self, s, epoch):
        return s >= 1 and 1 <= epoch - s <= 5

    def column_state(self, block):
        if block not in self.columns:
            self.columns[block] = ColumnState(self.field, self.rows[block * EPOCH:(block + 1) * EPOCH])
        return self.columns[block]

    def event(self, t, name, amount=1):
        if amount:
            self.model.event(self.t0 + t, name, amount)

    def count(self, key, amount=1):
        # per-epoch rates, keyed by the read-frame epoch first
        self.tally[key] = self.tally.get(key, 0) + amount

    def flips_to_targets(self, s, c, flips):
        bits = []
        deltas = []
        for q in flips:
            if q < SIZE:
                bits.append((s - 1, q, c))
                deltas.append((s - 1, q, self.field.pos_syn[SIZE + c]))
            else:
                bits.append((s, c, q - SIZE))
                deltas.append((s + 1, q - SIZE, self.field.pos_syn[c]))
        return bits, deltas

    def step(self, t):
        model = self.model
        stats = self.stats
        epoch = (t + 2) // EPOCH
        slot = (t + 2) % EPOCH
        retry_en = model.retry_en

        # record of the retiring set
        if t % EPOCH == 5 and t // EPOCH >= 7:
            s = t // EPOCH - 6
            unit = self.units[s % SET_MEMS]
            failing = sum(1 for flag in unit.clean if not flag)
            model.record(self.t0 + t, s, failing, self.issued.get(s, 0), self.succeeded.get(s, 0))

        # start-of-cycle state
        dq = model.dq
        dh = model.dh
        q_free = [dq - unit.valid_count() for unit in self.units]
        queued = [set(entry[0] for entry in unit.queue if entry is not None) for unit in self.units]
        stats["dq_peak"] = max(stats["dq_peak"], dq - min(q_free))
        hd_free = [sum(1 for e in queue if e is None) for queue in self.flipq]
        stats["dh_peak"] = max(stats["dh_peak"], dh - min(hd_free))
        fifo_len = [len(lane.fifo) for lane in self.lanes]
        for lane in self.lanes:
            stats["fifo_peak"] = max(stats["fifo_peak"], len(lane.fifo))
        removed = [set() for _ in range(SET_MEMS)]
        mods_now = set()
        drops_now = set()

        # lane slots and update-unit picks
        for s in range(max(1, epoch - 5), epoch):
            m = s % SET_MEMS
            unit = self.units[m]
            lane = self.lane_of_age.get(epoch - s)
            pick = None
            if lane is not None and unit.clean[slot] and slot in queued[m]:
                raise AssertionError("lane skips component %d of set %d with a delta queued at %d" % (slot, s, t))
            if lane is not None and not unit.clean[slot]:
                if unit.plain_clean[slot]:
                    # a read that a clean bit blind to the queue would have skipped
                    model.kept_reads.append((self.t0 + t, s, slot))
                candidate = unit.pickable(t, slot)
                if dq - q_free[m] >= dq - 2 and candidate is not None:
                    pick = candidate
                    self.event(t, "bubbles")
                else:
                    lane.reads[t] = {"s": s, "c": slot, "word": unit.words[slot]}
                    stats["lane_reads"] += 1
            else:
                pick = unit.pickable(t, slot)
                self.note_held(t, s, unit, slot)
            if pick is not None:
                comp, delta = unit.queue[pick]
                syn, e0, e1 = unit.words[comp]
                unit.schedule_write(t + 7, comp, (syn ^ delta, e0, e1), "rmw")
                removed[m].add(pick)
                unit.picks.append((t, comp))
                unit.picks = [p for p in unit.picks if p[0] >= t - 7]
                stats["rmw_picks"] += 1

        # forwarding for reads of two cycles ago
        for lane in self.lanes:
            read = lane.reads.get(t - 2)
            if read is None:
                continue
            m = read["s"] % SET_MEMS
            unit = self.units[m]
            syn, e0, e1 = read["word"]
            for index, entry in enumerate(unit.queue):
                if entry is not None and entry[0] == read["c"]:
                    if index in removed[m]:
                        raise AssertionError("forwarded entry already picked")
                    syn ^= entry[1]
                    removed[m].add(index)
                    stats["forwards"] += 1
                    break
            read["w"] = (syn, e0, e1)
            true = self.true_syndrome(read["s"], read["c"])
            if syn != true:
                # a delta dropped for liveness in the cycle after the read is not forwarded, and only its
                # second modification cycle makes the result stale
                where = ("lane read", self.t0 + t - 2, read["s"], read["c"])
                if syn ^ self.dropped.get((read["s"], read["c"]), 0) == true:
                    read["missed"] = where
                else:
                    self.model.shadow_mismatch.append(where)

        # lane results
        candidates = []
        retry_pushes = []
        writebacks = []
        recent_mods = set()
        for when in range(t - 4, t):
            recent_mods |= self.modified(when)
        late_drops = recent_mods - set().union(*[self.mods.get(when, set()) for when in range(t - 4, t)])
        # stale only because of a dropped delta
        recent_drops = set().union(*[self.drops.get(when, set()) for when in range(t - 5, t)])
        only_drops = recent_drops - set().union(*[self.mods.get(when, set()) - self.drops.get(when, set())
                                                  for when in range(t - 4, t)])
        for lane in self.lanes:
            read = lane.reads.pop(t - 6, None)
            if read is None:
                continue
            s, c, w = read["s"], read["c"], read["w"]
            if (s, c) in recent_mods:
                stats["lane_stale"] += 1
                stats["stale_by_late_drop"] += (s, c) in late_drops
                self.note_drop_stale(t, "lane", s, c, only_drops)
                self.note_stale_race(t, s, c, w)
                writebacks.append((s, c, w))
                continue
            if "missed" in read:
                self.model.retire_hazards.append(read["missed"])
            if w[0] == 0:
                writebacks.append((s, c, w))
                continue
            flips = self.field.bdd(w[0])
            if flips is None:
                writebacks.append((s, c, w))
                stats["bdd_fail"] += 1
                if retry_en:
                    retry_pushes.append((lane, s, c, w))
                continue
            candidates.append({"kind": "lane", "lane": lane, "s": s, "c": c, "w": w, "flips": flips})

        # erasure engine results
        issue = self.engine.pop(t - 4, None)
        if issue is not None:
            s, c, w = issue
            if (s, c) in recent_mods:
                stats["eed_stale"] += 1
                stats["stale_by_late_drop"] += (s, c) in late_drops
                self.note_drop_stale(t, "engine", s, c, only_drops)
            elif not self.live(s, epoch):
                self.event(t, "dropped_retries")
            else:
                flips = self.field.eed(w[0], w[1], w[2])
                if flips is None:
                    stats["eed_fail"] += 1
                else:
                    candidates.append({"kind": "eed", "lane": None, "s": s, "c": c, "w": w, "flips": flips})

        # erasure engine issue
        heads = []
        for lane in self.lanes:
            if not lane.fifo:
                continue
            head = lane.fifo[0]
            if not self.live(head["s"], epoch):
                lane.fifo.pop(0)
                self.event(t, "dropped_retries")
            elif head["stale"]:
                lane.fifo.pop(0)
                stats["retry_stale_discards"] += 1
            else:
                heads.append(lane)
        if heads:
            chosen = min(heads, key=lambda lane: (lane.fifo[0]["s"], -lane.index))
            head = chosen.fifo.pop(0)
            self.engine[t] = (head["s"], head["c"], head["w"])
            stats["eed_issued"] += 1

        # commit decision
        if candidates:
            self.count(("decisions", epoch))
            if len(candidates) > 1:
                self.count(("contended", epoch))
        candidates.sort(key=lambda cand: (cand["s"], 0 if cand["kind"] == "lane" else 1))
        taken = None
        for cand in candidates:
            s, c = cand["s"], cand["c"]
            bits, deltas = self.flips_to_targets(s, c, cand["flips"])
            cand["bits"] = bits
            cand["deltas"] = deltas
            if taken is not None:
                cand["deferred"] = True
                stats["deferred_behind_taken"] += 1
                continue
            need_hd = [0] * HD_MEMS
            for block, row, col in bits:
                need_hd[row % HD_MEMS] += 1
            need_q = {}
            for ns, comp, delta in deltas:
                if self.live(ns, epoch):
                    need_q[ns] = need_q.get(ns, 0) + 1
            if cand["kind"] == "eed":
                need_q[s] = need_q.get(s, 0) + 1
            room = all(need_hd[m] <= hd_free[m] for m in range(HD_MEMS))
            room = room and all(n <= q_free[ns % SET_MEMS] for ns, n in need_q.items())
            if room:
                taken = cand
            else:
                cand["deferred"] = True
                if not all(need_hd[m] <= hd_free[m] for m in range(HD_MEMS)):
                    stats["deferred_flip_room"] += 1
                else:
                    stats["deferred_delta_room"] += 1
        enqueues = []
        flips_out = []
        for cand in candidates:
            if cand is taken:
                continue
            self.event(t, "deferred")
            if cand["kind"] == "lane":
                writebacks.append((cand["s"], cand["c"], cand["w"]))
        if taken is not None:
            s, c, w = taken["s"], taken["c"], taken["w"]
            own = self.field.syndrome(taken["flips"])
            for ns, comp, delta in taken["deltas"]:
                if self.live(ns, epoch):
                    enqueues.append((ns, comp, delta))
                else:
                    # a dropped delta still modifies its component for every stale rule
                    stats["deltas_to_dead_sets"] += 1
                    self.dropped[(ns, comp)] = self.dropped.get((ns, comp), 0) ^ delta
                    mods_now.add((ns, comp))
                    drops_now.add((ns, comp))
            if taken["kind"] == "lane":
                writebacks.append((s, c, (w[0] ^ own, w[1], w[2])))
            else:
                enqueues.append((s, c, own))
                self.succeeded[s] = self.succeeded.get(s, 0) + 1
            flips_out = taken["bits"]
            self.count(("flips", epoch), len(flips_out))
            for block, row, col in flips_out:
                self.count(("hd_flips", epoch, row % HD_MEMS))
            for ns, comp, delta in enqueues:
                self.count(("deltas", epoch, ns))
            self.event(t, "corrected_bits", len(taken["flips"]))
            mods_now.add((s, c))
            for ns, comp, delta in enqueues:
                mods_now.add((ns, comp))
            self.taken_bits[t] = set(taken["bits"])
            for block, row, col in taken["bits"]:
                self.shadow[block * EPOCH + row] ^= 1 << col
            stats["taken_" + taken["kind"]] += 1
            model.trace_commit(self.t0 + t, taken)

        # lane write-backs land one cycle after the result
        for s, c, word in writebacks:
            self.units[s % SET_MEMS].schedule_write(t + 1, c, word, "lane")

        # retry pushes, full judged without credit for this cycle's pop
        for lane, s, c, w in retry_pushes:
            if not self.live(s, epoch):
                self.event(t, "dropped_retries")
            elif fifo_len[lane.index] >= DR:
                self.event(t, "dropped_retries")
                stats["retry_fifo_full"] += 1
            else:
                lane.fifo.append({"s": s, "c": c, "w": w, "stale": False})
                self.issued[s] = self.issued.get(s, 0) + 1
                self.count(("retries", epoch))

        # stale bits of queued retries
        self.mods[t] = mods_now
        self.drops[t] = drops_now
        modified = self.modified(t)
        if modified:
            recent_drops = drops_now | self.drops.get(t - 1, set())
            for lane in self.lanes:
                for entry in lane.fifo:
                    if (entry["s"], entry["c"]) in modified:
                        if not entry["stale"]:
                            self.note_drop_stale(t, "retry fifo", entry["s"], entry["c"], recent_drops)
                            stats["stale_by_late_drop"] += (entry["s"], entry["c"]) not in mods_now
                        entry["stale"] = True
        self.mods.pop(t - 8, None)
        self.drops.pop(t - 8, None)
        self.taken_bits.pop(t - 8, None)

        # delta enqueues
        allocated = [set() for _ in range(SET_MEMS)]
        placements = []
        for ns, comp, delta in enqueues:
            m = ns % SET_MEMS
            unit = self.units[m]
            target = None
            for index, entry in enumerate(unit.queue):
                if entry is not None and entry[0] == comp and index not in removed[m]:
                    target = index
                    stats["merges"] += 1
                    model.merges.append((self.t0 + t, ns, comp))
                    break
            if target is None:
                for index, entry in enumerate(unit.queue):
                    if entry is None and index not in allocated[m]:
                        allocated[m].add(index)
                        placements.append((m, index, comp, delta))
                        break
                else:
                    raise AssertionError("delta queue overflow")
            else:
                unit.queue[target][1] ^= delta
        removed_comps = [set(self.units[m].queue[index][0] for index in removed[m]) for m in range(SET_MEMS)]
        for m, unit in enumerate(self.units):
            for index in removed[m]:
                unit.queue[index] = None
        for m, index, comp, delta in placements:
            self.units[m].queue[index] = [comp, delta]

        # the retiring set's queue is emptied with its last write-back, so that a delta
        # still queued keeps its component failing in the record
        if slot == 6:
            unit = self.units[epoch % SET_MEMS]
            stats["deltas_dropped_at_retire"] += unit.valid_count()
            unit.queue = [None] * dq

        # former
        if t >= 5:
            formed = t - 5
            e, j = divmod(formed, EPOCH)
            if e >= 1 and formed < len(self.rows):
                columns = self.column_state(e - 1)
                row = self.rows[formed]
                syn = columns.syn[j] ^ row.syn
                e0, e1 = two_smallest(list(columns.keys[j]) + list(row.keys))
                self.units[e % SET_MEMS].schedule_write(t, j, (syn, e0[1], e1[1]), "former")

        # set memory writes, then clean bits
        forming = (t - 5) // EPOCH if t >= 5 else None
        for m, unit in enumerate(self.units):
            write = unit.writes.pop(t, None)
            if write is not None:
                comp, word, source = write
                if source != "former" and forming is not None and forming >= 1 and m == forming % SET_MEMS:
                    raise AssertionError("memory of forming set %d written by %s at %d" % (forming, source, t))
                if source == "former" and queued[m]:
                    raise AssertionError("former writes component %d with deltas queued at %d" % (comp, t))
                if comp in removed_comps[m]:
                    raise AssertionError("write of component %d meets the removal of its delta at %d" % (comp, t))
                unit.words[comp] = word
                unit.clean[comp] = word[0] == 0 and comp not in queued[m]
                if word[0] == 0 and comp in queued[m]:
                    model.kept_writes.append((self.t0 + t, slot, comp, source))
                unit.plain_clean[comp] = word[0] == 0
        for ns, comp, delta in enqueues:
            self.units[ns % SET_MEMS].clean[comp] = False
            self.units[ns % SET_MEMS].plain_clean[comp] = False

        self.hd_step(t, flips_out, hd_free)

    def modified(self, when):
        # a delta dropped for liveness also modifies its component in the following cycle
        return self.mods.get(when, set()) | self.drops.get(when - 1, set())

    def note_drop_stale(self, t, kind, s, c, drops):
        if (s, c) in drops:
            self.stats["stale_by_drop"] += 1
            self.model.drop_stales.append((self.t0 + t, kind, s, c))

    def note_held(self, t, s, unit, slot):
        # an entry kept back only by the recent-pick rule
        recent = set(c for when, c in unit.picks if when >= t - 7)
        for entry in unit.queue:
            if entry is not None and entry[0] in recent and circular_distance(entry[0], slot) > 7:
                self.stats["rmw_history_blocked"] += 1
                self.model.history_blocks.append((self.t0 + t, s, entry[0]))
                return

    def note_stale_race(self, t, s, c, w):
        if w[0] == 0:
            return
        flips = self.field.bdd(w[0])
        if not flips:
            return
        bits, _ = self.flips_to_targets(s, c, flips)
        for when in range(t - 4, t):
            common = self.taken_bits.get(when, set()) & set(bits)
            if common:
                self.model.races.append({
                    "cycle": self.t0 + t, "set": s, "comp": c,
                    "bits": sorted(common), "taken_cycle": self.t0 + when,
                })

    def hd_step(self, t, flips_out, hd_free):
        model = self.model
        hd = model.hd_memory

        # entry write
        if t >= 3 and t - 3 < len(self.rows):
            e, j = divmod(t - 3, EPOCH)
            hd[j % HD_MEMS][(e % 8) * 32 + j // 4] = self.rows[t - 3].data

        removed = [set() for _ in range(HD_MEMS)]

        # row update
        m = t % HD_MEMS
        queue = self.flipq[m]
        dh = model.dh
        valid = [i for i in range(dh) if queue[i] is not None]
        self.hd_inflight[m] = None
        if valid:
            block_slot, rowq, _ = queue[valid[0]]
            mask = 0
            for i in valid:
                if queue[i][0] == block_slot and queue[i][1] == rowq:
                    mask ^= 1 << queue[i][2]
                    removed[m].add(i)
            address = block_slot * 32 + rowq
            self.hd_writes[t + 2] = (m, address, hd[m][address] ^ mask)
            self.hd_inflight[m] = (block_slot, rowq, mask)
            self.model.stats["hd_row_updates"] += 1
            self.count(("hd_updates", (t + 2) // EPOCH, m))

        # output read
        if t >= 5:
            e, j = divmod(t - 5, EPOCH)
            m = j % HD_MEMS
            block = e - 7
            block_slot = block % 8
            rowq = j // 4
            queue = self.flipq[m]
            mask = 0
            for i in range(dh):
                entry = queue[i]
                if entry is not None and entry[0] == block_slot and entry[1] == rowq:
                    if i in removed[m]:
                        raise AssertionError("output and row update share an entry")
                    mask ^= 1 << entry[2]
                    removed[m].add(i)
            inflight = self.hd_inflight[(t - 1) % HD_MEMS] if (t - 1) % HD_MEMS == m else None
            if inflight is not None and inflight[0] == block_slot and inflight[1] == rowq:
                mask ^= inflight[2]
            data = hd[m][block_slot * 32 + rowq] ^ mask
            if block >= 1 and data != self.shadow[block * EPOCH + j]:
                model.shadow_mismatch.append(("output", self.t0 + t + 3, block, j))
            if block >= 1:
                model.output(self, self.t0 + t + 3, self.t0 + block * EPOCH + j, j == 0, data, block, j)

        # flips from the taken result
        allocated = [set() for _ in range(HD_MEMS)]
        new_entries = []
        for block, row, col in flips_out:
            m = row % HD_MEMS
            for i in range(dh):
                if self.flipq[m][i] is None and i not in allocated[m]:
                    allocated[m].add(i)
                    new_entries.append((m, i, (block % 8, row // 4, col)))
                    break
            else:
                raise AssertionError("flip queue overflow")
        for m in range(HD_MEMS):
            for i in removed[m]:
                self.flipq[m][i] = None
        for m, i, entry in new_entries:
            self.flipq[m][i] = entry

        write = self.hd_writes.pop(t, None)
        if write is not None:
            m, address, data = write
            hd[m][address] = data


def add_record(counters, failing, issued, succeeded):
    counters["blocks"] = (counters["blocks"] + 1) & 0xFFFFFFFF
    if failing:
        counters["fail_blocks"] += 1
    counters["fail_components"] += failing
    counters["retries_issued"] += issued
    counters["retries_ok"] += succeeded
    counters["last_fail_components"] = failing
    counters["last_retries_issued"] = issued
    counters["last_retries_ok"] = succeeded


class Model:
    def __init__(self, lanes=4, retry_en=1, quiet_margin=90, field=FIELD, dq=DQ, dh=DH):
        self.field = field
        if dq < 3 or dh < 3:
            raise ValueError("queue depths below 3 are not modelled")
        self.dq = dq
        self.dh = dh
        if lanes not in LANE_AGES:
            raise ValueError("LANES must be 3 or 4")
        self.lanes = lanes
        self.retry_en = retry_en
        self.quiet_margin = quiet_margin
        self.set_memory = [[(0, 0, 0)] * SIZE for _ in range(SET_MEMS)]
        self.hd_memory = [[0] * 256 for _ in range(HD_MEMS)]
        self.counters = dict((name, 0) for name in COUNTER_NAMES)
        self.history = []
        self.events = []
        self.records = []
        self.outputs = []
        self.races = []
        self.merges = []
        self.shadow_mismatch = []
        self.retire_hazards = []
        self.drop_stales = []
        self.history_blocks = []
        self.kept_reads = []
        self.kept_writes = []
        self.commits = []
        self.engine_commits = []
        self.warnings = []
        self.sessions = []
        self.stats = {
            "dq_peak": 0, "dh_peak": 0, "fifo_peak": 0, "lane_reads": 0,
            "rmw_picks": 0, "rmw_history_blocked": 0, "forwards": 0, "merges": 0,
            "lane_stale": 0, "bdd_fail": 0, "eed_stale": 0, "eed_fail": 0,
            "eed_issued": 0, "retry_stale_discards": 0, "retry_fifo_full": 0,
            "taken_lane": 0, "deferred_behind_taken": 0, "deferred_flip_room": 0, "deferred_delta_room": 0, "taken_eed": 0, "deltas_to_dead_sets": 0, "stale_by_drop": 0, "stale_by_late_drop": 0,
            "deltas_dropped_at_retire": 0, "hd_row_updates": 0,
        }
        self.uncounted_events = []
        self.uncounted = False
        self.lost_records = []
        self.flush_queues = []

    def event(self, cycle, name, amount=1):
        # framing errors count even in a flush cycle, decode events do not
        if self.uncounted and name != "frame_errors":
            self.uncounted_events.append((cycle, name, amount))
            return
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF
        self.events.append((cycle, name, amount))
        self.history.append((cycle, dict(self.counters)))

    def record(self, cycle, s, failing, issued, succeeded):
        if self.uncounted:
            self.uncounted_events.append((cycle, "blocks", 1))
            self.lost_records.append((cycle, s, failing, issued, succeeded))
            return
        self.records.append((cycle, s, failing, issued, succeeded))
        if issued > 1023 or succeeded > 1023:
            self.warnings.append("record of set %d exceeds 10 bits (%d issued)" % (s, issued))
        add_record(self.counters, failing, issued, succeeded)
        self.history.append((cycle, dict(self.counters)))

    def output(self, session, cycle, rx_cycle, start, data, block, row):
        if session.end is not None and cycle > session.end:
            return
        self.outputs.append({
            "cycle": cycle, "rx_cycle": rx_cycle, "start": start,
            "data": data & ((1 << 111) - 1), "block": block, "row": row,
            "t0": session.t0,
        })

    def trace_commit(self, cycle, taken):
        self.commits.append((cycle, taken["kind"], taken["s"], taken["c"], tuple(taken["flips"])))
        if taken["kind"] == "eed":
            w = taken["w"]
            self.engine_commits.append((cycle, taken["s"], taken["c"], w[1], w[2], tuple(taken["flips"])))

    def counters_at(self, cycle):
        values = dict((name, 0) for name in COUNTER_NAMES)
        for when, snapshot in self.history:
            if when > cycle:
                break
            values = snapshot
        return values

    def run(self, pins):
        n = len(pins)

        def in_reset(k):
            if k < 2:
                return True
            if k - 2 >= n:
                return False
            return pins[k - 2][0] == 0

        session = None
        retiring = None
        framed = False
        for k in range(n):
            rst_n, valid, start, data, rel = pins[k]
            if in_reset(k):
                if session is not None:
                    self.end_session(session, k)
                    session = None
                framed = False
            elif not in_reset(k + 1) and not in_reset(k + 2):
                if not framed:
                    if valid and start:
                        framed = True
                        session = Session(self, k)
                        self.sessions.append(session)
                        session.add_row(data, rel)
                else:
                    row = len(session.rows) % EPOCH
                    if valid and start and row != 0:
                        self.event(k + 2, "frame_errors")
                        self.end_session(session, k + 2, keep=True)
                        retiring = session
                        session = Session(self, k)
                        self.sessions.append(session)
                        session.add_row(data, rel)
                    elif not valid:
                        self.event(k + 2, "frame_errors")
                        session.add_row(0, 0)
                    else:
                        if row == 0 and not start:
                            self.event(k + 2, "frame_errors")
                        session.add_row(data, rel)

            # the old session of a re-frame runs until its flush cycle
            if retiring is not None:
                if k < retiring.end:
                    self.step(retiring, k, quiet=k + 1 == retiring.end)
                if k + 1 >= retiring.end:
                    self.flush_probe(retiring)
                    retiring = None
            if session is not None:
                self.step(session, k, quiet=in_reset(k + 1))
        if retiring is not None:
            self.flush_probe(retiring)
        self.outputs.sort(key=lambda row: row["cycle"])
        self.replay_history()
        return self

    def replay_history(self):
        # A framing error is logged two cycles ahead, before the decisions of the cycles between, so
        # the snapshots are rebuilt in cycle order.
        changes = [(cycle, (name, amount)) for cycle, name, amount in self.events]
        changes += [(rec[0], rec[2:]) for rec in self.records]
        changes.sort(key=lambda change: change[0])
        counters = dict((name, 0) for name in COUNTER_NAMES)
        self.history = []
        for cycle, change in changes:
            if len(change) == 2:
                name, amount = change
                counters[name] = (counters[name] + amount) & 0xFFFFFFFF
            else:
                add_record(counters, *change)
            self.history.append((cycle, dict(counters)))

    def end_session(self, session, flush, keep=False):
        session.end = flush
        self.outputs = [row for row in self.outputs if row["cycle"] <= flush or row["t0"] != session.t0]
        if keep:
            return
        self.flush_probe(session)
        last = max([cycle for cycle, name, amount in self.events if cycle < flush and name != "frame_errors"] +
                   [rec[0] for rec in self.records if rec[0] < flush] + [-1])
        if flush - last < self.quiet_margin and last >= 0:
            self.warnings.append("event at %d is %d cycles before the flush at %d" % (last, flush - last, flush))

    def step(self, session, k, quiet=False):
        # decisions of the cycle before a flush reach the accumulator in the flush cycle
        self.uncounted = quiet
        session.step(k - session.t0)
        self.uncounted = False

    def flush_probe(self, session):
        # the flush cycle runs, but nothing it decides is kept or counted
        self.uncounted = True
        self.flush_queues.append((session.end, [len(lane.fifo) for lane in session.lanes]))
        saved = (len(self.outputs), len(self.commits), len(self.races), len(self.engine_commits))
        session.step(session.end - session.t0)
        del self.outputs[saved[0]:]
        del self.commits[saved[1]:]
        del self.races[saved[2]:]
        del self.engine_commits[saved[3]:]
        self.uncounted = False


def arrivals(model):
    # cycles in which counted values reach the record accumulator, where dropped retries above seven
    # a cycle wait for the following cycles
    cycles = set(rec[0] + 1 for rec in model.records)
    drops = {}
    for cycle, name, amount in model.events:
        if name == "dropped_retries":
            drops[cycle] = drops.get(cycle, 0) + amount
        else:
            cycles.add(cycle + 1)
    backlog = 0
    cycle = min(drops) if drops else 0
    while drops and (cycle <= max(drops) or backlog):
        total = backlog + drops.get(cycle, 0)
        if total:
            cycles.add(cycle + 1)
        backlog = max(0, total - EVENTS_A_CYCLE)
        cycle += 1
    return sorted(cycles)


def transfer_bounds(pclk_cycles):
    shortest = TRANSFER_PCLK[0] * pclk_cycles
    longest = TRANSFER_PCLK[1] * pclk_cycles + TRANSFER_CLK
    return shortest, longest


def record_sends(arrived, shortest, longest):
    # Values are sent in the cycle after they arrive, or when the transfer in flight completes, and a
    # send keeps the sender busy for shortest to longest cycles. Every sequence of transfer times is
    # followed: a state is (first idle cycle, values waiting). Returns the earliest and latest send of
    # the values of each arrival cycle, and the last cycle in which a transfer can be in flight.
    pending = set(arrived)
    states = {(0, False)}
    sends = {}
    settle = 0
    cycle = arrived[0] if arrived else 0
    end = arrived[-1] if arrived else 0
    while cycle <= end or states != {(0, False)}:
        if states == {(0, False)} and cycle not in pending:
            cycle = min(a for a in arrived if a > cycle)
            continue
        arriving = cycle in pending
        following = set()
        for idle, waiting in states:
            if waiting and idle <= cycle:
                following.update((cycle + busy, arriving) for busy in range(shortest, longest + 1))
                break
        for idle, waiting in states:
            if not waiting or idle > cycle:
                following.add((idle if idle > cycle + 1 else 0, waiting or arriving))
        states = following
        if arriving:
            times = [max(idle, cycle + 1) for idle, waiting in states]
            sends[cycle] = (min(times), max(times))
        if states != {(0, False)}:
            settle = cycle + 1
        cycle += 1
    return sends, settle


def read_in_file(path):
    pins = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            word = int(line, 16)
            rst_n = word >> 386 & 1
            valid = word >> 385 & 1
            start = word >> 384 & 1
            data = word >> 256 & ((1 << 128) - 1)
            rel = word & ((1 << 256) - 1)
            pins.append((rst_n, valid, start, data, rel))
            if word >> 399 & 1:
                break
    return pins


def read_exp_file(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            word = int(line, 16)
            if word == (1 << 192) - 1:
                break
            rows.append((word >> 160, word >> 128 & 0xFFFFFFFF, word >> 111 & 1, word & ((1 << 111) - 1)))
    return rows


CNT_ORDER = ("fail_blocks", "fail_components", "corrected_bits", "retries_issued", "retries_ok",
             "deferred", "bubbles", "dropped_retries", "frame_errors",
             "last_fail_components", "last_retries_issued", "last_retries_ok")


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def main():
    parser = argparse.ArgumentParser(description="cycle model of the fecd slice")
    parser.add_argument("infile")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--retry-en", type=int, default=1)
    parser.add_argument("--dq", type=int, default=DQ, help="delta queue slots per set memory")
    parser.add_argument("--dh", type=int, default=DH, help="flip queue slots per hard-decision memory")
    parser.add_argument("--check", help="expected rows to compare with")
    parser.add_argument("--cnt", help="expected counters to compare with")
    parser.add_argument("--counters", action="store_true", help="print counter changes")
    args = parser.parse_args()

    pins = read_in_file(args.infile)
    model = Model(lanes=args.lanes, retry_en=args.retry_en, dq=args.dq, dh=args.dh).run(pins)
    print("cycles %d  rows out %d  records %d" % (len(pins), len(model.outputs), len(model.records)))
    for name in COUNTER_NAMES:
        print("  %-22s %d" % (name, model.counters[name]))
    if args.counters:
        for cycle, snapshot in model.history:
            print(cycle, " ".join("%s=%d" % (k, v) for k, v in snapshot.items() if v))
    for warning in model.warnings:
        print("warning:", warning)
    if args.check:
        expected = read_exp_file(args.check)
        produced = [(row["cycle"], row["rx_cycle"], int(row["start"]), row["data"])
                    for row in model.outputs if row["cycle"] < len(pins)]
        if expected != produced:
            print("MISMATCH against %s (%d expected rows, %d produced)" % (args.check, len(expected), len(produced)))
            return 1
        print("match against %s (%d rows)" % (args.check, len(expected)))
    if args.cnt:
        words = read_words(args.cnt)
        x = words[0]
        values = model.counters_at(x)
        low = sum(1 for rec in model.records if rec[0] <= x - 300)
        high = sum(1 for rec in model.records if rec[0] <= x + 40)
        produced = [x, low, high] + [values[name] for name in CNT_ORDER]
        if produced != words:
            print("MISMATCH against %s: %s" % (args.cnt, produced))
            return 1
        print("match against %s" % args.cnt)
    return 0


if __name__ == "__main__":
    sys.exit(main())
