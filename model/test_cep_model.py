import os
import subprocess
import sys
import time

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cep_model as cep  # noqa: E402

# FIGURES FROM THE STANDARDS
# DS3 C-bit parity M-frame, as in the DS3 framing standard
MFRAME_BITS = 4760
SUBFRAME_BITS = 680
BLOCK_BITS = 85
F_BITS = [1, 0, 0, 1]
M_BITS = [0, 1, 0]
# G.751 frame at 34.368 Mb/s
G751_FRAME_BITS = 1536
G751_FAS = "1111010000"


def overhead(stream, start, subframe, block, mframe=0):
    return stream[mframe * MFRAME_BITS + subframe * SUBFRAME_BITS + block * BLOCK_BITS - start]


# DS3 LINE

def test_ds3_mframe_structure():
    """Bad input tried: F_BITS typed as 1, 0, 1, 0."""
    stream = cep.ds3_line(3 * MFRAME_BITS, seed=7)
    for mframe in range(3):
        for subframe in range(7):
            assert [overhead(stream, 0, subframe, block, mframe) for block in (1, 3, 5, 7)] == F_BITS
        assert [overhead(stream, 0, subframe, 0, mframe) for subframe in (4, 5, 6)] == M_BITS
        assert [overhead(stream, 0, subframe, 0, mframe) for subframe in (0, 1)] == [1, 1]


def test_ds3_pbits_follow_previous_mframe():
    """Bad input tried: parity taken over all 4760 bits instead of the 4704
    information bits."""
    stream = cep.ds3_line(3 * MFRAME_BITS, seed=3)
    for mframe in (1, 2):
        previous = stream[(mframe - 1) * MFRAME_BITS:mframe * MFRAME_BITS]
        info = [b for k, b in enumerate(previous) if k % BLOCK_BITS != 0]
        assert len(info) == 4704
        expected = sum(info) % 2
        assert overhead(stream, 0, 2, 0, mframe) == expected
        assert overhead(stream, 0, 3, 0, mframe) == expected


# DS3 AIS

def test_ds3_ais_pattern():
    """Bad input tried: information bits typed as 0101 after each overhead bit."""
    channel = cep.JitterChannel("ds3")
    ais = [channel.play_bit() for _ in range(MFRAME_BITS)]
    assert len(ais) == MFRAME_BITS
    first = {0: 1, 1: 1, 2: 0, 3: 0, 4: 0, 5: 1, 6: 0}  # X1 X2 P1 P2 M1 M2 M3
    for subframe in range(7):
        bits = ais[subframe * SUBFRAME_BITS:(subframe + 1) * SUBFRAME_BITS]
        heads = [bits[block * BLOCK_BITS] for block in range(8)]
        assert heads == [first[subframe], 1, 0, 0, 0, 0, 0, 1]  # X/P/M F1 C1 F2 C2 F3 C3 F4
        for block in range(8):
            info = bits[block * BLOCK_BITS + 1:(block + 1) * BLOCK_BITS]
            assert info == [1, 0] * 42


def test_ds3_ais_pbits_after_payload():
    """Bad input tried: P-bits expected 0 after an M-frame of odd parity."""
    channel = cep.JitterChannel("ds3", start_depth=1)
    for _ in range(6 * SUBFRAME_BITS):
        channel.play_bit()
    odd = [0, 1] + [0] * (SUBFRAME_BITS - 2)
    assert channel.receive(cep.Packet(0, 0, 0, 0, odd, 0, 0, False).words()) == "good"
    sent = [channel.play_bit() for _ in range(2 * MFRAME_BITS)]
    assert sent[:SUBFRAME_BITS] == odd

    # missing slots then run on as AIS subframes 1 to 6 and 0
    assert sent[2 * SUBFRAME_BITS] == 0
    assert sent[3 * SUBFRAME_BITS] == 0
    assert sent[MFRAME_BITS + 2 * SUBFRAME_BITS] == 1
    assert sent[MFRAME_BITS + 3 * SUBFRAME_BITS] == 1
    assert channel.counters["play_missing"] > 0


# E3 LINE

def test_g751_frame():
    """Bad input tried: G751_FRAME_BITS typed as 1535."""
    stream = cep.e3_line(4 * G751_FRAME_BITS, seed=5, remote_frames=[2])
    assert len(stream) == 4 * G751_FRAME_BITS
    for frame in range(4):
        start = frame * G751_FRAME_BITS
        assert "".join(map(str, stream[start:start + 10])) == G751_FAS
        assert stream[start + 10] == (1 if frame == 2 else 0)


def test_e3_lock_at_third_alignment_word():
    """Bad input tried: lock expected at the second alignment word."""
    start = 500
    stream = cep.e3_line(12000, start=start, seed=1)
    framer, _ = cep.line_to_packets("e3", stream)
    first_word_end = G751_FRAME_BITS + 9 - start
    assert framer.locks[0] == first_word_end + 2 * G751_FRAME_BITS
    assert framer.marks[0] == framer.locks[0] + 759
    assert (framer.marks[0] + start) % G751_FRAME_BITS == 2 * 384


def test_e3_loss_after_four_bad_words():
    """Bad input tried: three bad alignment words expected to declare the loss."""
    start = 0
    frames = 10
    invert = [frame * G751_FRAME_BITS + 3 for frame in range(4, 8)]
    stream = cep.e3_line(frames * G751_FRAME_BITS, start=start, seed=1, invert=invert)
    framer, _ = cep.line_to_packets("e3", stream)
    assert framer.locks[0] == 2 * G751_FRAME_BITS + 9
    assert framer.losses == [7 * G751_FRAME_BITS + 9]


# DS3 FRAMER

def is_m3(index, start):
    return (index + start) % MFRAME_BITS == 6 * SUBFRAME_BITS


def test_ds3_lock_at_m3_random_payload():
    """Bad input tried: lock expected at the M2 bit (subframe 5)."""
    start = 1234
    stream = cep.ds3_line(40000, start=start, seed=1)
    framer, _ = cep.line_to_packets("ds3", stream, 85)
    assert framer.losses == []
    assert is_m3(framer.locks[0], start)


def test_ds3_repeating_payload_locks_85_candidates():
    """Bad input tried: one candidate instead of 85."""
    start = 2000
    stream = cep.ds3_line(30000, start=start, payload=bytes([0xFF, 0x00, 0x00, 0xFF]))
    framer, _ = cep.line_to_packets("ds3", stream, 85)
    assert len(framer.locks) == 1 and framer.losses == []
    assert is_m3(framer.locks[0], start)
    assert framer.locks[0] + start > MFRAME_BITS


def test_ds3_lock_in_second_block_43_candidates():
    """Bad input tried: start 1234 (overhead phase 41, first block)."""
    start = 10
    stream = cep.ds3_line(50000, start=start, seed=1)
    framer, _ = cep.line_to_packets("ds3", stream, 43)
    assert 19040 <= framer.locks[0] < 2 * 19040
    assert is_m3(framer.locks[0], start)
    assert framer.rotations == [19040 - 1]
    assert framer.lock_phases == [(-start) % 85]


def test_ds3_loss_on_three_of_eight_fbits():
    """Bad input tried: loss expected at the second F-bit error."""
    start = 0
    f_errors = [cep.ds3_overhead_index(3, 1, block) for block in (1, 3, 5)]
    stream = cep.ds3_line(30000, start=start, seed=1, invert=f_errors)
    framer, _ = cep.line_to_packets("ds3", stream, 85)
    assert framer.locks[0] < f_errors[0]
    assert framer.losses[0] == f_errors[2]


def test_ds3_loss_on_two_of_four_mframes():
    """Bad input tried: M-bit errors in M-frames 3 and 7, four apart."""
    frames = (3, 4)
    errors = [cep.ds3_overhead_index(frame, 4, 0) for frame in frames]
    stream = cep.ds3_line(40000, seed=1, invert=errors)
    framer, _ = cep.line_to_packets("ds3", stream, 85)
    assert framer.locks[0] < errors[0]
    assert framer.losses[0] == errors[1]


@pytest.mark.parametrize("subframe", [4, 5])
def test_ds3_mbit_loss_at_deciding_bit(subframe):
    """Bad input tried: the loss expected at the M3 bit of the deciding M-frame."""
    first = cep.ds3_overhead_index(3, 6, 0)
    deciding = cep.ds3_overhead_index(5, subframe, 0)
    stream = cep.ds3_line(40000, seed=1, invert=[first, deciding])
    framer, _ = cep.line_to_packets("ds3", stream, 85)
    assert framer.locks[0] < first
    assert framer.losses[0] == deciding


def test_ds3_two_wrong_mbits_in_one_mframe_count_once():
    """Bad input tried: a third wrong M-bit added in M-frame 4."""
    errors = [cep.ds3_overhead_index(3, subframe, 0) for subframe in (4, 5, 6)]
    stream = cep.ds3_line(40000, seed=1, invert=errors)
    framer, _ = cep.line_to_packets("ds3", stream, 85)
    assert framer.locks[0] < errors[0]
    assert framer.losses == []


def test_ds3_remote_defect_flag():
    """Bad input tried: X-bits cleared in M-frame 5 only, expecting R from M-frame 4."""
    remote = range(4, 6)
    stream = cep.ds3_line(40000, seed=1, remote_frames=remote)
    framer, packets = cep.line_to_packets("ds3", stream, 85)
    flagged = [p.seq for p in packets if p.rflag]
    # R is taken at the packet's last bit, from the X-bits of the last M-frame
    first = next(p.seq for p in packets if p.last >= cep.ds3_overhead_index(4, 1, 0))
    last = next(p.seq for p in packets if p.last >= cep.ds3_overhead_index(6, 1, 0)) - 1
    assert flagged == list(range(first, last + 1))
    assert all(p.lflag == 0 for p in packets if p.rflag)


def test_ds3_pbit_errors():
    """Bad input tried: P-bit errors injected into M-frame 1, before the
    first compared M-frame, expected to count."""
    start = 0
    errors = [cep.ds3_overhead_index(frame, 2, 0) for frame in (3, 4)]
    stream = cep.ds3_line(30000, start=start, seed=1, invert=errors)
    framer, _ = cep.line_to_packets("ds3", stream, 85)
    assert framer.locks[0] == MFRAME_BITS + 6 * SUBFRAME_BITS
    assert framer.pbit_errors == 2


# PACKETIZER

def test_ds3_packet_words():
    """Bad input tried: 22 words expected."""
    stream = cep.ds3_line(20000, start=1234, seed=1)
    _, packets = cep.line_to_packets("ds3", stream)
    for packet in packets:
        words = packet.words()
        assert len(words) == 23
        assert [w[2] for w in words] == [4] * 22 + [1]
        assert [w[0] for w in words] == [1] + [0] * 22
        assert [w[1] for w in words] == [0] * 22 + [1]


def test_e3_packet_words():
    """Bad input tried: last word nbytes 1 expected."""
    stream = cep.e3_line(10000, start=500, seed=1)
    _, packets = cep.line_to_packets("e3", stream)
    for packet in packets:
        words = packet.words()
        assert len(words) == 25
        assert [w[2] for w in words] == [4] * 25


def test_mark_pads_open_packet_and_starts_at_m3():
    """Bad input tried: padding expected as 0 bits."""
    start = 1234
    stream = cep.ds3_line(20000, start=start, seed=1)
    framer, packets = cep.line_to_packets("ds3", stream)
    mark = framer.locks[0]
    padded = [p for p in packets if p.padded]
    assert len(padded) == 1
    cut = mark - padded[0].first
    assert padded[0].bits[:cut] == stream[padded[0].first:mark]
    assert padded[0].bits[cut:] == [1] * (680 - cut)
    assert padded[0].lflag == 1
    following = packets[packets.index(padded[0]) + 1]
    assert following.first == mark and following.lflag == 0 and following.offset == 6
    assert following.bits == stream[mark:mark + 680]


# SEQUENCER

def packet_words(seq, lflag=0, mode="ds3"):
    length = cep.MODES[mode]["bits"]
    return cep.Packet(seq, lflag, 0, 0, [1] * length, 0, 0, False).words()


def test_window_is_slots_minus_two():
    """Bad input tried: window typed as SLOTS - 1 (92 accepted for DS3)."""
    for mode, slots in (("ds3", 93), ("e3", 85)):
        channel = cep.JitterChannel(mode, start_depth=slots - 1)
        assert channel.receive(packet_words(1000, mode=mode)) == "good"
        assert channel.receive(packet_words(1000 + slots - 2, mode=mode)) == "good"
        assert channel.receive(packet_words(1000 + slots - 1, mode=mode)) == "early"
        assert channel.receive(packet_words(999, mode=mode)) == "late"
        assert channel.receive(packet_words(1000, mode=mode)) == "duplicate"


def test_window_wraps():
    """Bad input tried: base 65535 and seq 2 expected early."""
    channel = cep.JitterChannel("ds3")
    assert channel.receive(packet_words(65535)) == "good"
    assert channel.receive(packet_words(2)) == "good"
    assert channel.receive(packet_words(65534)) == "late"


def test_window_half_range():
    """Bad input tried: the sign taken from d + 1, which reads +32767 as late."""
    channel = cep.JitterChannel("ds3", resync_count=15)
    assert channel.receive(packet_words(40000)) == "good"
    assert channel.receive(packet_words((40000 + 32767) & 0xFFFF)) == "early"
    assert channel.receive(packet_words((40000 + 32768) & 0xFFFF)) == "late"
    assert channel.counters["rx_early"] == 1 and channel.counters["rx_late"] == 1


def unit_subframes(channel, units):
    """Plays whole units and returns the subframe each one was sent as."""
    subframes = []
    for _ in range(units):
        channel.play_bit()
        subframes.append(channel.last_sub)
        for _ in range(SUBFRAME_BITS - 1):
            channel.play_bit()
    return subframes


def test_ds3_ais_order_across_idle_resync():
    """Bad input tried: idle AIS restarted at subframe 0 by every resynchronization."""
    channel = cep.JitterChannel("ds3", start_depth=20, resync_count=1)
    sent = unit_subframes(channel, 3)
    for _ in range(SUBFRAME_BITS // 2):
        channel.play_bit()
    assert channel.receive(packet_words(900)) == "good"
    assert channel.receive(packet_words(899)) == "late"
    assert channel.resync_events == 1
    for _ in range(SUBFRAME_BITS - SUBFRAME_BITS // 2):
        channel.play_bit()
    sent += unit_subframes(channel, 5)
    assert sent == [0, 1, 2, 3, 4, 5, 6, 0][:3] + [4, 5, 6, 0, 1]


def test_ds3_missing_slots_after_resync_run_on():
    """Bad input tried: missing slots after a resynchronization restarted at subframe 0."""
    channel = cep.JitterChannel("ds3", start_depth=1, resync_count=1)
    payload = [0] * SUBFRAME_BITS
    assert channel.receive(cep.Packet(700, 0, 0, 4, payload, 0, 0, False).words()) == "good"
    channel.play_bit()
    assert channel.last_sub == 4
    assert channel.receive(packet_words(1000)) == "early"
    assert channel.resync_events == 1
    channel.query(2000, 0)
    assert channel.commit(False) == "malformed"
    for _ in range(SUBFRAME_BITS - 1):
        channel.play_bit()
    assert unit_subframes(channel, 3) == [5, 6, 0]
    assert channel.counters["play_missing"] >= 3


@pytest.mark.parametrize("count", [1, 3, 8])
def test_resync_after_run(count):
    """Bad input tried: count early packets sent before the late one."""
    channel = cep.JitterChannel("ds3", resync_count=count)
    channel.receive(packet_words(100))
    for k in range(count - 1):
        assert channel.receive(packet_words(300 + k)) == "early"
    assert channel.resync_events == 0
    assert channel.receive(packet_words(50)) == "late"
    assert channel.resync_events == 1
    assert channel.base is None
    assert channel.receive(packet_words(7)) == "good"
    assert channel.base == 7


def test_run_cleared_by_lflag_packet():
    """Bad input tried: the L packet replaced by an early packet."""
    channel = cep.JitterChannel("ds3", resync_count=2)
    channel.receive(packet_words(100))
    channel.receive(packet_words(300))
    channel.receive(packet_words(101, lflag=1))
    channel.receive(packet_words(300))
    assert channel.resync_events == 0


def test_late_at_eop():
    """Bad input tried: the packet expected good although the base passed it."""
    channel = cep.JitterChannel("ds3", start_depth=1)
    channel.receive(packet_words(10))
    channel.query(11, 0)
    for _ in range(680 + 1):
        channel.play_bit()
    assert channel.base == 12
    assert channel.commit(True, bytes(85)) == "late"


def test_malformed_not_kept():
    """Bad input tried: the complete 23-word packet, which is good."""
    channel = cep.JitterChannel("ds3")
    words = packet_words(5)
    assert channel.receive(words[:-2] + [words[-1]]) == "malformed"
    assert channel.counters["rx_malformed"] == 1
    assert channel.counters["rx_good"] == 0


def test_late_and_malformed_both_counted():
    """Bad input tried: the late packet sent complete, so only RX_LATE rises."""
    channel = cep.JitterChannel("ds3")
    channel.receive(packet_words(500))
    words = packet_words(400)
    assert channel.receive(words[:-2] + [words[-1]]) == "malformed"
    assert channel.counters["rx_late"] == 1
    assert channel.counters["rx_malformed"] == 1
    assert channel.run == 1


def test_loopback_plays_line_bits():
    """Bad input tried: payload expected one subframe early."""
    start = 1234
    stream = cep.ds3_line(40000, start=start, seed=1)
    framer, packets = cep.line_to_packets("ds3", stream)
    channel = cep.JitterChannel("ds3", start_depth=4)
    sent = []
    for packet in packets:
        channel.receive(packet.words())
        sent.extend(channel.play_bit() for _ in range(680))
    first_good = next(k for k, p in enumerate(packets) if not p.lflag)
    play_start = (first_good + 3) * 680
    mark = framer.locks[0]
    assert sent[play_start:play_start + 20000] == stream[mark:mark + 20000]
    assert channel.counters["play_missing"] == 0


# VECTORS

def test_vectors_deterministic_and_fast(tmp_path):
    """Bad input tried: a time limit of 0.01 s."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cep_model.py")
    contents = []
    for run in range(2):
        directory = tmp_path / str(run)
        began = time.monotonic()
        subprocess.run([sys.executable, script, "vectors", str(directory)], check=True,
                       capture_output=True)
        assert time.monotonic() - began < 20
        contents.append({name: (directory / name).read_text()
                         for name in sorted(os.listdir(directory))})
    assert contents[0] == contents[1]
    names = ["ds3_ais.mem", "ds3_lock.mem", "ds3_packets.mem", "ds3_stream.mem",
             "e3_lock.mem", "e3_packets.mem", "e3_stream.mem"]
    assert sorted(contents[0]) == names
    lines = contents[0]["ds3_stream.mem"].splitlines()
    assert lines[0].startswith("// generated by model/cep_model.py")
    assert len(lines) == 40001
    packet_lines = contents[0]["ds3_packets.mem"].splitlines()[1:]
    assert len(packet_lines) % 23 == 0
    assert all(len(line) == 10 for line in packet_lines)
