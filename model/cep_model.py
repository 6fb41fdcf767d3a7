#!/usr/bin/env python3
import argparse
import os
import random
import sys

# DS3 FRAME
DS3_MFRAME = 4760
DS3_SUBFRAME = 680
DS3_BLOCK = 85
DS3_F = {1: 1, 3: 0, 5: 0, 7: 1}
DS3_M = {4: 0, 5: 1, 6: 0}
DS3_REFRAME_BITS = 19040

# E3 FRAME
E3_FRAME = 1536
E3_SET = 384
E3_FAS = (1, 1, 1, 1, 0, 1, 0, 0, 0, 0)
E3_MARK_DELAY = 759

# PACKETS
MODES = {
    "ds3": {"bits": 680, "slots": 93, "slot_words": 11, "words": 23, "last_nbytes": 1},
    "e3": {"bits": 768, "slots": 85, "slot_words": 12, "words": 25, "last_nbytes": 4},
}


def ds3_is_info(frame_bit):
    return frame_bit % DS3_BLOCK != 0


# DS3 GENERATOR

def ds3_overhead_index(mframe, subframe, block):
    """Bit index, from the start of M-frame 0, of an overhead bit."""
    return mframe * DS3_MFRAME + subframe * DS3_SUBFRAME + block * DS3_BLOCK


def ds3_line(nbits, start=0, seed=1, payload=None, remote_frames=(), invert=()):
    """DS3 C-bit parity line starting at bit `start` of M-frame 0.

    `payload` is a byte string repeated over the information bits, else the
    information bits are random from `seed`. `remote_frames` holds the M-frames
    sent with both X-bits 0. `invert` holds stream bit indices to flip after
    the frame is built (F-bit or P-bit errors)."""
    total = start + nbits
    frames = (total + DS3_MFRAME - 1) // DS3_MFRAME
    rng = random.Random(seed)
    if payload is not None:
        pattern = [(byte >> (7 - k)) & 1 for byte in payload for k in range(8)]
    remote = set(remote_frames)
    bits = []
    previous_parity = 0
    info_count = 0
    for frame in range(frames):
        frame_bits = []
        frame_parity = 0
        for sub in range(7):
            for block in range(8):
                if block == 0:
                    if sub < 2:
                        overhead = 0 if frame in remote else 1
                    elif sub < 4:
                        overhead = previous_parity
                    else:
                        overhead = DS3_M[sub]
                elif block in DS3_F:
                    overhead = DS3_F[block]
                elif sub == 2:
                    overhead = previous_parity  # CP bits
                else:
                    overhead = 1
                frame_bits.append(overhead)
                for _ in range(84):
                    if payload is None:
                        b = rng.getrandbits(1)
                    else:
                        b = pattern[info_count % len(pattern)]
                    info_count += 1
                    frame_parity ^= b
                    frame_bits.append(b)
        previous_parity = frame_parity
        bits.extend(frame_bits)
    stream = bits[start:total]
    for index in invert:
        stream[index] ^= 1
    return stream


def ds3_ais_subframe(sub, pbit=0):
    bits = []
    for block in range(8):
        if block == 0:
            if sub < 2:
                bits.append(1)
            elif sub < 4:
                bits.append(pbit)
            else:
                bits.append(DS3_M[sub])
        elif block in DS3_F:
            bits.append(DS3_F[block])
        else:
            bits.append(0)
        bits.extend([1, 0] * 42)
    return bits


# E3 GENERATOR

def e3_line(nbits, start=0, seed=1, remote_frames=(), invert=()):
    """G.751 line starting at bit `start` of frame 0. Bit 11 of set I is the
    alarm bit A, set in `remote_frames`, and bit 12 is 1."""
    total = start + nbits
    frames = (total + E3_FRAME - 1) // E3_FRAME
    rng = random.Random(seed)
    remote = set(remote_frames)
    bits = []
    for frame in range(frames):
        bits.extend(E3_FAS)
        bits.append(1 if frame in remote else 0)
        bits.append(1)
        bits.extend(rng.getrandbits(1) for _ in range(E3_FRAME - 12))
    stream = bits[start:total]
    for index in invert:
        stream[index] ^= 1
    return stream


# DS3 FRAMER

class Candidate:
    __slots__ = ("pos", "fcount", "history", "sub", "mcount")

    def __init__(self):
        self.pos = 0
        self.fcount = 0
        self.history = (0, 0)
        self.sub = None
        self.mcount = 0

    def step(self, b):
        """One bit of the candidate's phase. Returns True at a lock."""
        pos = self.pos
        if pos & 1:
            if b == DS3_F[pos]:
                self.fcount = min(self.fcount + 1, 8)
                self.pos = (pos + 1) % 8
            else:
                self.fcount = 0
                self.sub = None
                self.mcount = 0
            return False

        self.pos = (pos + 1) % 8
        if pos != 0:
            return False
        if self.fcount == 8:
            was_none = self.sub is None
            if not was_none:
                self.sub = (self.sub + 1) % 7
                if self.sub in DS3_M and b != DS3_M[self.sub]:
                    self.sub = None
                    self.mcount = 0
                elif self.sub == 6:
                    self.mcount = min(self.mcount + 1, 2)
            if was_none and self.history == (0, 1) and b == 0:
                self.sub = 6
                self.mcount = 1
        self.history = (self.history[1], b)
        return self.sub == 6 and self.mcount == 2 and self.fcount == 8


class Ds3Framer:
    def __init__(self, candidates=85):
        if not 1 <= candidates <= 85:
            raise ValueError("candidates out of range")
        self.candidates = candidates
        self.count = 0
        self.in_frame = False
        self.remote = 0
        self.pbit_errors = 0
        self.locks = []
        self.losses = []
        self.lock_phases = []
        self.rotations = []
        self.search_restart()

    def search_restart(self):
        self.base = 0
        self.search_bits = 0
        self.bank = [Candidate() for _ in range(85)]

    def covers(self, phase):
        return (phase - self.base) % 85 < self.candidates

    def step(self, b):
        """Returns 'lock', 'loss' or None for this bit."""
        index = self.count
        self.count += 1
        if self.in_frame:
            return self.frame_step(b, index)

        event = None
        phase = index % 85
        if self.covers(phase) and self.bank[phase].step(b):
            event = self.lock(index, phase)
        else:
            self.search_bits += 1
            if self.candidates < 85 and self.search_bits == DS3_REFRAME_BITS:
                self.base = (self.base + self.candidates) % 85
                self.search_bits = 0
                self.bank = [Candidate() for _ in range(85)]
                self.rotations.append(index)
        return event

    def lock(self, index, phase):
        self.in_frame = True
        self.locks.append(index)
        self.lock_phases.append(phase)
        self.frame_pos = 6 * DS3_SUBFRAME + 1
        self.f_history = []
        self.m_history = []
        self.m_wrong = False
        self.x_bits = []
        self.remote = 0
        self.info_parity = None
        self.previous_parity = None
        self.p_wrong = False
        return "lock"

    def frame_step(self, b, index):
        pos = self.frame_pos
        self.frame_pos = (pos + 1) % DS3_MFRAME
        sub, rest = divmod(pos, DS3_SUBFRAME)
        block, offset = divmod(rest, DS3_BLOCK)

        if pos == 0:
            self.previous_parity = self.info_parity
            self.info_parity = 0
        if offset != 0:
            if self.info_parity is not None:
                self.info_parity ^= b
            return None

        if block in DS3_F:
            self.f_history = (self.f_history + [b != DS3_F[block]])[-8:]
            if sum(self.f_history) >= 3:
                return self.loss(index)
        elif block == 0 and sub in DS3_M:
            wrong = b != DS3_M[sub]
            self.m_wrong |= wrong
            if wrong and sum(self.m_history) + self.m_wrong >= 2:
                return self.loss(index)
            if sub == 6:
                self.m_history = (self.m_history + [self.m_wrong])[-3:]
                self.m_wrong = False
        elif block == 0 and sub < 2:
            self.x_bits.append(b)
            if sub == 1:
                self.remote = int(self.x_bits == [0, 0])
                self.x_bits = []
        elif block == 0 and self.previous_parity is not None:
            self.p_wrong |= b != self.previous_parity
            if sub == 3:
                self.pbit_errors += int(self.p_wrong)
                self.p_wrong = False
        return None

    def loss(self, index):
        self.in_frame = False
        self.remote = 0
        self.losses.append(index)
        self.search_restart()
        return "loss"


# E3 FRAMER

class E3Framer:
    def __init__(self):
        self.count = 0
        self.window = []
        self.in_frame = False
        self.remote = 0
        self.state = "search"
        self.anchor = None
        self.misses = 0
        self.locks = []
        self.losses = []
        self.marks = []

    def step(self, b):
        index = self.count
        self.count += 1
        self.window = (self.window + [b])[-10:]
        match = tuple(self.window) == E3_FAS

        if self.state == "search":
            if match:
                self.state = "check"
                self.anchor = index
            return None

        if self.state == "check":
            distance = index - self.anchor
            if distance % E3_FRAME:
                return None
            if not match:
                self.state = "search"
                return None
            if distance == 2 * E3_FRAME:
                self.state = "frame"
                self.in_frame = True
                self.remote = 0
                self.misses = 0
                self.frame_pos = 9
                self.locks.append(index)
                self.marks.append(index + E3_MARK_DELAY)
                return "lock"
            return None

        self.frame_pos = (self.frame_pos + 1) % E3_FRAME
        if self.frame_pos == 10:
            self.remote = b
        if self.frame_pos == 9:
            self.misses = 0 if match else self.misses + 1
            if self.misses == 4:
                self.in_frame = False
                self.remote = 0
                self.state = "search"
                self.losses.append(index)
                return "loss"
        return None


# PACKETIZER

class Packet:
    def __init__(self, seq, lflag, rflag, offset, bits, first, last, padded):
        self.seq = seq
        self.lflag = lflag
        self.rflag = rflag
        self.offset = offset
        self.bits = bits
        self.first = first
        self.last = last
        self.padded = padded

    def payload(self):
        data = bytearray()
        for k in range(0, len(self.bits), 8):
            value = 0
            for b in self.bits[k:k + 8]:
                value = (value << 1) | b
            data.append(value)
        return bytes(data)

    def control(self):
        return (self.seq << 16) | (self.lflag << 15) | (self.rflag << 14) | (self.offset << 11)

    def words(self, channel=0):
        """Stream words as (sop, eop, nbytes, channel, data)."""
        payload = self.payload()
        words = [(1, 0, 4, channel, self.control())]
        for k in range(0, len(payload), 4):
            chunk = payload[k:k + 4]
            data = int.from_bytes(chunk.ljust(4, b"\0"), "big")
            words.append((0, 0, len(chunk), channel, data))
        sop, _, nbytes, chan, data = words[-1]
        words[-1] = (sop, 1, nbytes, chan, data)
        return words


class Packetizer:
    def __init__(self, mode):
        self.mode = mode
        self.length = MODES[mode]["bits"]
        self.step_offset = 1 if mode == "ds3" else 2
        self.modulus = 7 if mode == "ds3" else 4
        self.mark_offset = 6 if mode == "ds3" else 2
        self.seq = 0
        self.offset = None
        self.bits = []
        self.start = 0
        self.start_in_frame = False
        self.start_marked = False
        self.packets = []

    def next_offset(self):
        if self.offset is None:
            return 0
        return (self.offset + self.step_offset) % self.modulus

    def close(self, index, in_frame, remote, padded):
        lflag = int(padded or not self.start_in_frame or not in_frame)
        if self.start_marked and not lflag:
            offset = self.mark_offset
        else:
            offset = self.next_offset()
        bits = self.bits + [1] * (self.length - len(self.bits))
        packet = Packet(self.seq, lflag, 0 if lflag else remote, offset, bits,
                        self.start, index, padded)
        self.packets.append(packet)
        self.seq = (self.seq + 1) & 0xFFFF
        self.offset = offset
        self.bits = []

    def step(self, b, index, in_frame, remote, mark=False):
        """Take bit `index`. Returns the packet completed by it, or None."""
        done = None
        if mark and self.bits:
            # The packet open at the mark is sent with L set even when its
            # first bit followed an E3 lock, because its boundary is arbitrary.
            self.close(index - 1, False, 0, True)
            done = self.packets[-1]

        if not self.bits:
            self.start = index
            self.start_in_frame = in_frame
            self.start_marked = mark
        self.bits.append(b)
        if len(self.bits) == self.length:
            self.close(index, in_frame, remote, False)
            done = self.packets[-1]
        return done


def line_to_packets(mode, stream, candidates=85):
    """Runs one channel from enable over `stream`. Returns the framer and the
    packets completed within the stream, in order."""
    if mode == "ds3":
        framer = Ds3Framer(candidates)
    else:
        framer = E3Framer()
    packetizer = Packetizer(mode)
    marks = set()
    for index, b in enumerate(stream):
        event = framer.step(b)
        if mode == "ds3" and event == "lock":
            marks.add(index)
        if mode == "e3":
            marks.update(framer.marks)
        packetizer.step(b, index, framer.in_frame, framer.remote, index in marks)
    return framer, packetizer.packets


# PACKET TO LINE

def check_format(mode, words):
    """Format check of one packet's words as (sop, eop, nbytes, channel, data)."""
    spec = MODES[mode]
    if not words or not words[0][0]:
        return False
    if len(words) != spec["words"] or not words[-1][1]:
        return False
    channel = words[0][3]
    for k, (sop, eop, nbytes, chan, _) in enumerate(words):
        if chan != channel or (k > 0 and sop):
            return False
        if k < len(words) - 1 and (nbytes != 4 or eop):
            return False
    return words[-1][2] == spec["last_nbytes"]


class JitterChannel:
    """Sequence check, jitter-buffer slots and playout of one channel."""

    def __init__(self, mode, start_depth=4, resync_count=8):
        spec = MODES[mode]
        self.mode = mode
        self.slots = spec["slots"]
        self.slot_words = spec["slot_words"]
        self.slot_bits = spec["bits"]
        self.start_depth = min(max(start_depth, 1), self.slots - 1)
        self.resync_count = max(resync_count, 1)
        self.counters = dict.fromkeys(
            ("rx_good", "rx_late", "rx_early", "rx_duplicate", "rx_malformed",
             "rx_lflag", "play_missing"), 0)
        self.resync_events = 0
        self.far_loss = 0
        self.valid = [False] * self.slots
        self.content = [None] * self.slots
        self.unit_slot = None
        self.base_slot = 0
        self.clear_window()
        self.open = None
        self.unit = []
        self.unit_index = 0
        self.last_sub = 6
        self.ais_restart = True
        self.sent_parity = None
        self.previous_frame = 0

    def clear_window(self):
        # The base slot is kept, so a base loaded after a resynchronization
        # never maps onto the slot still in play.
        self.base = None
        self.newest = None
        self.run = 0
        self.playing = False
        for slot in range(self.slots):
            if slot != self.unit_slot:
                self.valid[slot] = False
                self.content[slot] = None

    def distance(self, seq):
        d = (seq - self.base) & 0xFFFF
        return d - 0x10000 if d & 0x8000 else d

    def in_window(self, d):
        return 0 <= d <= self.slots - 2

    def query(self, seq, lflag, rflag=0):
        """Control word of a new packet. The L and sequence checks are made
        and counted here. Returns the decision taken."""
        self.far_loss = lflag
        if self.base is None and not lflag:
            self.base = seq
        if lflag:
            decision = "lflag"
            self.counters["rx_lflag"] += 1
            if self.base is not None and self.in_window(self.distance(seq)):
                self.note_newest(seq)
        else:
            d = self.distance(seq)
            if d < 0:
                decision = "late"
            elif d > self.slots - 2:
                decision = "early"
            elif self.valid[(self.base_slot + d) % self.slots]:
                decision = "duplicate"
            else:
                decision = "accepted"
                self.note_newest(seq)
        self.open = (seq, lflag, decision)

        if decision in ("late", "early"):
            self.counters["rx_" + decision] += 1
            self.count_run()
        else:
            self.run = 0
            if decision == "duplicate":
                self.counters["rx_duplicate"] += 1
        return decision

    def commit(self, keep, payload=None, offset=0):
        """End of the open packet. Returns the outcome counted at eop, or the
        decision of the control word when nothing more is counted."""
        seq, _, decision = self.open
        self.open = None
        if not keep:
            self.counters["rx_malformed"] += 1
            return "malformed"
        if decision != "accepted":
            return decision

        d = self.distance(seq) if self.base is not None else -1
        if not self.in_window(d):
            self.counters["rx_late"] += 1
            self.count_run()
            return "late"
        slot = (self.base_slot + d) % self.slots
        self.valid[slot] = True
        self.content[slot] = (seq, payload, offset)
        self.counters["rx_good"] += 1
        return "good"

    def count_run(self):
        self.run += 1
        if self.run >= self.resync_count:
            self.resync()

    def note_newest(self, seq):
        if self.newest is None or ((seq - self.newest) & 0x8000) == 0:
            self.newest = seq

    def resync(self):
        # Idle AIS starts again at subframe 0 only when the resynchronization stops playing
        self.resync_events += 1
        if self.playing:
            self.ais_restart = True
        self.clear_window()

    def receive(self, words):
        """One packet from the ingress stream. Returns the outcome."""
        control = words[0][4] if words and words[0][0] else None
        if control is None:
            self.counters["rx_malformed"] += 1
            return "malformed"
        seq = control >> 16
        lflag = (control >> 15) & 1
        rflag = (control >> 14) & 1
        offset = (control >> 11) & 7
        self.query(seq, lflag, rflag)
        keep = check_format(self.mode, words)
        payload = b"".join(w[4].to_bytes(4, "big")[:w[2]] for w in words[1:])
        return self.commit(keep, payload[:self.slot_bits // 8], offset)

    def depth(self):
        if self.base is None or self.newest is None:
            return 0
        d = self.distance(self.newest)
        return d + 1 if d >= 0 else 0

    def fill_level(self):
        words = self.depth() * self.slot_words
        if self.unit_slot is not None:
            words += self.slot_words - self.unit_index // 64
        return min(words, 1023)

    # PLAYOUT

    def next_unit(self):
        if self.unit_slot is not None:
            self.valid[self.unit_slot] = False
            self.content[self.unit_slot] = None
            self.unit_slot = None
        if not self.playing and self.base is not None and self.depth() >= self.start_depth:
            self.playing = True

        if self.playing:
            slot = self.base_slot
            # An open packet whose slot is taken stays late even if the
            # sequence numbers wrap back into the window before its eop.
            if self.open and self.open[2] == "accepted" and self.open[0] == self.base:
                self.open = (self.open[0], self.open[1], "late")
            self.base = (self.base + 1) & 0xFFFF
            self.base_slot = (slot + 1) % self.slots
            self.unit_slot = slot
            if self.valid[slot]:
                _, payload, offset = self.content[slot]
                bits = [(byte >> (7 - k)) & 1 for byte in payload for k in range(8)]
                self.start_unit(bits[:self.slot_bits], offset)
                return
            self.counters["play_missing"] += 1
            self.start_unit(None, (self.last_sub + 1) % 7)
            return

        self.start_unit(None, 0 if self.ais_restart else (self.last_sub + 1) % 7)

    def start_unit(self, bits, sub):
        self.ais_restart = False
        if self.mode == "ds3":
            if sub == 0:
                self.previous_frame = self.sent_parity or 0
                self.sent_parity = 0
            if bits is None:
                bits = ds3_ais_subframe(sub, self.previous_frame)
            self.last_sub = sub
        elif bits is None:
            bits = [1] * self.slot_bits
        self.unit = bits
        self.unit_index = 0

    def play_bit(self):
        if self.unit_index >= len(self.unit):
            self.next_unit()
        b = self.unit[self.unit_index]
        if self.mode == "ds3" and self.sent_parity is not None and ds3_is_info(self.unit_index):
            self.sent_parity ^= b
        self.unit_index += 1
        return b


# VECTORS

def write_mem(path, lines, note):
    with open(path, "w") as handle:
        handle.write("// generated by model/cep_model.py, do not edit; %s\n" % note)
        for line in lines:
            handle.write(line + "\n")


def packet_lines(packets, channel=0):
    lines = []
    for packet in packets:
        for sop, eop, nbytes, chan, data in packet.words(channel):
            value = (sop << 39) | (eop << 38) | (nbytes << 35) | (chan << 32) | data
            lines.append("%010x" % value)
    return lines


def write_vectors(directory, candidates=85):
    os.makedirs(directory, exist_ok=True)
    summary = {}

    for mode, nbits, start in (("ds3", 40000, 1234), ("e3", 20000, 500)):
        if mode == "ds3":
            stream = ds3_line(nbits, start=start, seed=1)
        else:
            stream = e3_line(nbits, start=start, seed=1)
        framer, packets = line_to_packets(mode, stream, candidates)
        if not framer.locks:
            raise RuntimeError("%s stream does not lock" % mode)
        write_mem(os.path.join(directory, mode + "_stream.mem"),
                  [str(b) for b in stream],
                  "%s line from frame bit %d, one bit per line" % (mode.upper(), start))
        write_mem(os.path.join(directory, mode + "_packets.mem"), packet_lines(packets),
                  "sop eop nbytes[2:0] chan[2:0] data[31:0]; bytes beyond nbytes are 0")
        if mode == "ds3":
            write_mem(os.path.join(directory, "ds3_lock.mem"), ["%x" % framer.locks[0]],
                      "bit index of the lock, the marked M3 bit")
            summary[mode] = (framer.locks[0], framer.locks[0], len(packets))
        else:
            write_mem(os.path.join(directory, "e3_lock.mem"),
                      ["%x" % framer.locks[0], "%x" % framer.marks[0]],
                      "bit index of the lock, then of the marked bit")
            summary[mode] = (framer.locks[0], framer.marks[0], len(packets))

    channel = JitterChannel("ds3")
    ais = [channel.play_bit() for _ in range(DS3_MFRAME)]
    write_mem(os.path.join(directory, "ds3_ais.mem"), [str(b) for b in ais],
              "DS3 AIS M-frame from subframe 0, P1 = P2 = 0, one bit per line")
    return summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cirque-CEP reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the testbench vectors")
    vectors.add_argument("directory")
    vectors.add_argument("--candidates", type=int, default=85)
    args = parser.parse_args(argv)

    if args.command == "vectors":
        summary = write_vectors(args.directory, args.candidates)
        for mode, (lock, mark, count) in summary.items():
            print("%s lock %d mark %d packets %d" % (mode, lock, mark, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
