from make_cases import (Run, common_startup, default_settings, offsets_settings, half_slot_cycle,
                        rclk_edge_after, PHASE, WORKLOAD_OFFSETS)
from churr_model import PILOT_LAST, DATA_SPLIT, sample_cycle, finger_chip_number
import churr_model as model

ID = 0x00
CTRL = 0x01
FINGER_EN = 0x02
LOAD = 0x03
PN_PHASE = 0x04
STATUS = 0x05
FRAME_ERR = 0x06


def offset(finger):
    return 0x10 + finger


def status_reads(run, first, last, step):
    for cycle in range(first, last, step):
        run.read(STATUS, cycle)
        run.read(FRAME_ERR)


def workload():
    run = Run("workload", 3, ready_low=0, figures=True)
    common_startup(run, default_settings())
    # the next slot strobe, one slot after the lock, leaves the timing where it is
    run.tick_strobe(half_slot_cycle(2))
    for half in range(3):
        status_reads(run, half_slot_cycle(half, 150), half_slot_cycle(half, 1000), 20000)
    return run


def one_offset():
    # a second half-slot, so that burst 2 drains while four fingers of each carrier write in consecutive cycles
    run = Run("one_offset", 2)
    common_startup(run, default_settings(offsets=[150] * 12, load=0x0400))
    status_reads(run, half_slot_cycle(0, 300), half_slot_cycle(0, 400), 5000)
    # then finger 6 alone at the end of the range, so burst 2 must wait for its last chip
    run.write(offset(6), 335, half_slot_cycle(0, 700))
    return run


def offset_range():
    run = Run("offset_range", 2)
    # finger 1 is the latest by 85 samples in half-slot 0, so burst 2 must wait for its last chip
    first = [-1, 336, 0, 200, -512, 40, 41, 150, 7, 100, 200, 250]
    second = [335, -1, 511, 0, 336, 33, 41, -512, 15, 92, 200, 334]
    common_startup(run, default_settings(offsets=first, load=0))
    run.configure(offsets_settings(second) + [(LOAD, 1)], cycle=half_slot_cycle(0, 700))
    run.read(LOAD)
    for finger in range(12):
        run.read(offset(finger))
    status_reads(run, half_slot_cycle(1, 300), half_slot_cycle(1, 400), 5000)
    return run


def stall():
    run = Run("stall", 4, ready_low=0)
    common_startup(run, default_settings())
    # burst 0 (half-slot 0, burst 1) stalls until half-slot 1 writes its first weight: carrier 0 is cut by
    # the overwrite, burst 1 still waits at that write, and burst 2 is requested behind both
    run.stall(0, 0, 100000, "cut")
    run.stall(1, 0, 0, "cut")
    # carrier 0 off for half-slot 2, so burst 3 still reads carrier 0 when half-slot 2 writes its first weight
    run.write(CTRL, 0x6, half_slot_cycle(1, 200))
    run.stall(3, 0, 60000, "cut")
    run.write(CTRL, 0x7, half_slot_cycle(2, 200))
    # burst 5 (half-slot 2, burst 2, carriers 1 and 2): just over the margin, carrier 2 cut
    run.stall(5, 0, 6372, "cut")
    run.read(STATUS, half_slot_cycle(3, 150))
    run.write(STATUS, 0x0000)
    run.read(STATUS)
    run.write(STATUS, 0x0001, half_slot_cycle(3, 250))
    run.read(STATUS, half_slot_cycle(3, 300))
    # burst 7 (half-slot 3, burst 2): just under the margin
    run.stall(7, 0, 5022, "exact")
    return run


def drain_rules():
    # each half-slot has one carrier, which the next half-slot leaves off, so nothing overwrites its chips
    run = Run("drain_rules", 3, ready_low=0)
    common_startup(run, default_settings(carriers=0x1))
    # burst 0 stalls past half-slot 1's first weight write, and burst 1 still waits at that write
    run.stall(0, 0, 100000, "cut")
    run.stall(1, 0, 0, "cut")
    run.write(CTRL, 0x2, half_slot_cycle(0, 200))
    # burst 3 still reads when half-slot 2 writes its first weight
    run.stall(3, 0, 60000, "cut")
    run.write(CTRL, 0x4, half_slot_cycle(1, 200))
    # burst 5 stalls, but no finger writes its chips again before it ends
    run.stall(5, 0, 30000, "exact")
    run.write(CTRL, 0x1, half_slot_cycle(2, 200))
    run.read(STATUS, half_slot_cycle(2, 250))
    run.write(STATUS, 0x0001)
    run.read(STATUS, half_slot_cycle(2, 300))
    return run


def burst_queue():
    # burst 0 stalls until a third burst is requested behind it, which is dropped
    run = Run("burst_queue", 3, ready_low=0)
    common_startup(run, default_settings())
    run.stall(0, 0, 150000, "cut")
    run.stall(1, 0, 0, "cut")
    run.stall(2, 0, 0, "cut")
    run.read(STATUS, half_slot_cycle(2, 300))
    run.write(STATUS, 0x0001)
    run.read(STATUS, half_slot_cycle(2, 350))
    return run


def config_change():
    run = Run("config_change", 2)
    common_startup(run, default_settings(carriers=0x5, fingers=0x7FF))
    # during the pilot burst of half-slot 0
    pilot = half_slot_cycle(0, 505)
    run.write(offset(2), 200, pilot)
    run.write(FINGER_EN, 0xFFF)
    run.write(LOAD, 0x180)
    # during the second data field of half-slot 0
    data = half_slot_cycle(0, 700)
    run.write(CTRL, 0x3, data)
    run.write(offset(4), 0)
    run.write(offset(0), 100)
    run.write(offset(8), 300)
    run.write(FINGER_EN, 0xFFD)
    run.write(LOAD, 0x20)
    run.read(CTRL)
    run.read(FINGER_EN)
    run.read(LOAD)
    status_reads(run, half_slot_cycle(1, 300), half_slot_cycle(1, 400), 5000)
    return run


def reset_dclk():
    run = Run("reset_dclk", 3)
    # both lanes are aligned when the first strobe moves carrier 0, so each counts one frame error
    strobe = common_startup(run, default_settings(), lanes_first=True)
    run.read(FRAME_ERR, strobe + 400)
    run.read(STATUS)
    run.write(FRAME_ERR, 0x0000)
    status_reads(run, half_slot_cycle(0, 200), half_slot_cycle(0, 300), 5000)
    # burst 0 is held by out_ready and burst 1 waits behind it when the reset comes
    run.stall(0, 0, 60000, "reset")
    assert_cycle = half_slot_cycle(1, 0) + 6000
    edge_one = run.dclk_reset(assert_cycle, 300)
    # ring traffic during the reset, the second offset write ending just after the release
    release_edge = rclk_edge_after(edge_one)
    run.read(STATUS, edge=release_edge - 40)
    run.read(FRAME_ERR)
    run.write(FINGER_EN, 0xF7F)
    run.write(offset(3), 0x0FF, edge=release_edge - 6)
    run.write(offset(3), 0x100, edge=release_edge - 2)
    run.read(offset(3))
    run.read(FINGER_EN)
    run.read(STATUS, edge=release_edge + 60)
    run.write(PN_PHASE, PHASE + 2048, edge=release_edge + 70)
    run.read(PN_PHASE)
    run.read(STATUS, edge=release_edge + 140)
    run.tick_strobe(half_slot_cycle(2))
    status_reads(run, half_slot_cycle(2, 300), half_slot_cycle(2, 400), 5000)
    return run


def reset_lanes():
    run = Run("reset_lanes", 2)
    common_startup(run, default_settings(load=0))
    # lane 1 alone over the pilot burst of half-slot 0: antenna 1 is zero, so every determinant is 0
    run.lane_reset(1, half_slot_cycle(0, 440), half_slot_cycle(0, 610))
    run.read(STATUS, half_slot_cycle(0, 500))
    run.write(LOAD, 0x40, half_slot_cycle(0, 700))
    run.read(STATUS, half_slot_cycle(0, 720))
    # each lane alone in the data of half-slot 1, with its frame bit at rxclk edge 1 or 2 after the release,
    # before the lane captures anything, so it aligns on the following frame sample
    run.lane_reset(0, half_slot_cycle(1, 80), half_slot_cycle(1, 92), frame_edge=1)
    run.read(STATUS, half_slot_cycle(1, 85))
    run.lane_reset(1, half_slot_cycle(1, 250), half_slot_cycle(1, 262), frame_edge=2)
    run.read(STATUS, half_slot_cycle(1, 255))
    # staggered releases, lane 1 about 3.5 samples after lane 0
    run.lane_reset(0, half_slot_cycle(1, 700), half_slot_cycle(1, 712))
    run.lane_reset(1, half_slot_cycle(1, 702), half_slot_cycle(1, 712) + 14)
    status_reads(run, half_slot_cycle(1, 750), half_slot_cycle(1, 800), 5000)
    return run


def ring():
    run = Run("ring", 2)
    settings = default_settings(load=0x100)
    common_startup(run, settings)

    # register file and ring rules during the wait for the lock
    cycle = 2000
    run.read(ID, cycle)
    for address in [CTRL, FINGER_EN, LOAD, PN_PHASE] + [offset(finger) for finger in range(12)]:
        run.read(address)
    run.read(STATUS)
    run.read(FRAME_ERR)
    for address in (0x07, 0x0F, 0x1C, 0x7F, 0x08, 0x20):
        run.read(address)
    run.write(0x07, 0xFFFF)
    run.read(0x07)
    run.write(ID, 0x1234)
    run.read(ID)
    run.write(CTRL, 0xFFF8)
    run.read(CTRL)
    run.write(CTRL, 0x0007)
    run.write(FINGER_EN, 0xFFFF)
    run.read(FINGER_EN)
    run.write(LOAD, 0xFFFF)
    run.read(LOAD)
    run.write(LOAD, 0x0100)
    run.write(offset(5), 0xFFFF)
    run.read(offset(5))
    run.write(offset(5), WORKLOAD_OFFSETS[5])
    run.write(STATUS, 0xFFFE)
    run.read(STATUS)
    run.write(FRAME_ERR, 0x1234)
    run.read(FRAME_ERR)
    # frames for other nodes pass unchanged and change nothing
    run.write(CTRL, 0x0000, node=0x20)
    run.write(offset(0), 0x0155, node=0x22)
    run.frame([0x01, 0x22, 0xAB, 0xCD])
    run.frame([0x81, 0x7F, 0x12, 0x34])
    run.read(CTRL)
    run.read(offset(0))
    # partial frames are dropped
    run.frame([0x81, 0x21, 0x00])
    run.frame([0x81, 0x21])
    run.frame([0x82])
    run.frame([0x81, 0x21, 0x00, 0x07, 0x81, 0x21])
    run.read(CTRL)
    # back-to-back frames
    run.frame([0x90, 0x21, 0x00, 0x22, 0x10, 0x21, 0xEE, 0xEE])
    run.frame([0x10, 0x21, 0x00, 0x00, 0x90, 0x21, 0x00, 0x00, 0x10, 0x21, 0x00, 0x00])
    run.frame([0x82, 0x21, 0x0F, 0xFF] + [0x01, 0x21, 0x00, 0x00] * 3)
    run.write(offset(0), WORKLOAD_OFFSETS[0])
    run.read(offset(0))
    run.read(PN_PHASE)
    run.read(STATUS, 30000)

    # the pn phase applies at the strobe after the load, not at an earlier one
    load = half_slot_cycle(0, 300)
    frame = run.write(PN_PHASE, PHASE + 1024, load)
    run.read(PN_PHASE)
    early = frame.edge_cycle() + 400
    run.tick_strobe(early - (early - 24) % 12)
    run.read(STATUS, half_slot_cycle(0, 330))

    # rclk reset alone while the load is pending: its first transfer loads the default phase into the
    # shadow, which must not move the pending load
    reset_edge = rclk_edge_after(half_slot_cycle(0, 420))
    first = run.rclk_reset(reset_edge, reset_edge + 50)
    run.write(CTRL, 0x7, edge=first)
    run.write(FINGER_EN, 0xFFF)
    run.write(LOAD, 0x100)
    for finger in range(12):
        run.write(offset(finger), WORKLOAD_OFFSETS[finger])
    run.read(PN_PHASE)

    # rclk reset alone over the lock and every finger's first boundary. It is asserted while a transfer of
    # the register file to the core is in flight, and the shadows must still keep their values.
    reset_edge = rclk_edge_after(half_slot_cycle(1) - 3000) + 2
    # bytes sampled just before the reset are not forwarded once it is asserted
    run.frame([0x00, 0x22, 0x12, 0x34, 0x81, 0x21, 0x00, 0x00], edge=reset_edge - 6)
    run.frame([0x81, 0x21, 0x00, 0x00], edge=reset_edge + 10)
    run.frame([0x00, 0x21, 0x00, 0x00], edge=reset_edge + 20)
    first = run.rclk_reset(reset_edge, rclk_edge_after(half_slot_cycle(1) + 5000))
    run.tick_strobe(half_slot_cycle(1))
    # bytes at edges 1 and 2 after the release are ignored, and the frame starts at edge 3
    run.ring_cursor = first - 2
    run.frame([0x00, 0x21, 0x81, 0x21, 0x00, 0x07], edge=first - 2)
    run.read(offset(0))
    run.read(LOAD)
    run.read(PN_PHASE)
    run.write(FINGER_EN, 0xFFF)
    for finger in range(12):
        if finger != 5:
            run.write(offset(finger), WORKLOAD_OFFSETS[finger])
    run.read(offset(5))
    run.read(STATUS, edge=first + 120)
    run.read(FRAME_ERR)
    status_reads(run, half_slot_cycle(1, 700), half_slot_cycle(1, 800), 5000)
    return run


def lane_faults():
    run = Run("lane_faults", 2)
    common_startup(run, default_settings())
    lane0, lane1 = run.lanes
    lane0.random_jitter.append((16, 0x1234567, 0, lane0.slots - 1))
    lane1.random_jitter.append((8, 0x7654321, 0, lane1.slots - 1))
    # late lane 1 samples, one tick after their usual tick
    for slot in range(9000, lane1.slots, 701):
        lane1.jitter[slot] = 32

    # frame bit on every lane 1 sample while waiting for the lock: the count saturates
    first = int((2000 * 64 - lane1.base) // 256)
    last = int((12000 * 64 - lane1.base) // 256)
    lane1.frame_overrides.append((first, last, 1))
    run.read(FRAME_ERR, 13000)
    run.read(STATUS)
    run.write(FRAME_ERR, 0x0000, 14000)
    run.read(FRAME_ERR, 15000)

    # misplaced frame bit on lane 0 in the first data field of half-slot 0
    slot = int((half_slot_cycle(0, 120) * 64 - lane0.base) // 256)
    while lane0.frame(slot) != 1:
        slot += 1
    lane0.frame_overrides.append((slot, slot, 0))
    lane0.frame_overrides.append((slot + 1, slot + 1, 1))
    run.read(FRAME_ERR, half_slot_cycle(0, 200))

    # lane 1 outage of 20 samples
    slot = int((half_slot_cycle(0, 300) * 64 - lane1.base) // 256)
    lane1.gaps.append((slot, slot + 19))
    run.read(STATUS, half_slot_cycle(0, 300) + 40)
    run.read(STATUS, half_slot_cycle(0, 320))

    # lane 0 overflow: frame error into search, then a carrier 0 sample waits as head while a burst of
    # samples at eight times the lane rate fills the FIFO, so the first aligned tick sees 8 entries
    slot = int((half_slot_cycle(1, 150) * 64 - lane0.base) // 256)
    while (slot - lane0.frame_phase) % 3:
        slot += 1
    lane0.frame_overrides.append((slot, slot + 5, 0))
    lane0.fast.append((slot + 6, slot + 8, lane0.slot_time(slot + 6) - 16, 32, 24, 0))
    lane0.frame_overrides.append((slot + 9, slot + 20, 0))
    for index in range(slot - 2, slot + 24):
        lane0.jitter[index] = 0
    run.read(FRAME_ERR, half_slot_cycle(1, 200))
    # the same on lane 1
    slot = int((half_slot_cycle(1, 700) * 64 - lane1.base) // 256)
    while (slot - lane1.frame_phase) % 3:
        slot += 1
    lane1.frame_overrides.append((slot, slot + 5, 0))
    lane1.fast.append((slot + 6, slot + 8, lane1.slot_time(slot + 6) + 3, 32, 24, 0))
    lane1.frame_overrides.append((slot + 9, slot + 20, 0))
    for index in range(slot - 2, slot + 24):
        lane1.jitter[index] = 0
    run.read(FRAME_ERR, half_slot_cycle(1, 760))
    status_reads(run, half_slot_cycle(1, 300), half_slot_cycle(1, 400), 5000)
    return run


def write_queue():
    run = Run("write_queue", 2, ready_low=0)
    # carrier 2's four fingers are the latest and share one offset, so their last data chips are queued in
    # consecutive cycles
    offsets = [0, 9, 64, 335, 40, 41, 150, 290, 335, 335, 335, 335]
    common_startup(run, default_settings(offsets=offsets))
    # burst 0 reads up to about carrier 2's chip 300, then out_ready is low until about 100 cycles before
    # those last chips are written, so the combiner still reads carrier 2 while they wait for the buffers;
    # burst 1 must follow it
    start = half_slot_cycle(0)
    first_chip = model.sample_cycle(start, model.PILOT_LAST, 335, 2) + 40
    last_write = model.sample_cycle(start, 1023, 335, 2) + 2
    delay = 2 * 1100
    run.stall(0, delay, last_write - 100 - first_chip - delay, "exact")
    return run


def idle_resume():
    # carrier 1 (CTRL) and then carriers 0 and 2 (FINGER_EN) write nothing for eight half-slots each, with no
    # enabled finger at all in half-slots 2 to 8, and every burst after they resume is sent whole
    run = Run("idle_resume", 11, ready_low=0)
    common_startup(run, default_settings())
    run.extend_lanes()
    run.write(CTRL, 0x5, half_slot_cycle(0) + 6000)
    run.write(FINGER_EN, 0x000, half_slot_cycle(1) + 6000)
    status_reads(run, half_slot_cycle(4), half_slot_cycle(5), 50000)
    run.write(CTRL, 0x7, half_slot_cycle(8) + 6000)
    run.write(FINGER_EN, 0x0F0)
    status_reads(run, half_slot_cycle(9, 700), half_slot_cycle(9, 800), 5000)
    run.write(FINGER_EN, 0xFFF, half_slot_cycle(9) + 6000)
    status_reads(run, half_slot_cycle(10, 700), half_slot_cycle(10, 800), 5000)
    return run


def regrid_overrun():
    # a strobe on a carrier 0 tick but off the half-slot grid while burst 1 of half-slot 0 runs: half-slot 1
    # starts there and its chip 0 lands on the word of chip 288, so burst 1 is cut from chip 288 and not before
    run = Run("regrid_overrun", 2, ready_low=0)
    common_startup(run, default_settings(offsets=[0] * 12))
    status_reads(run, half_slot_cycle(0, 300), half_slot_cycle(0, 400), 5000)
    run.tick_strobe(half_slot_cycle(0) + 54000)
    run.read(STATUS, half_slot_cycle(0, 600))
    run.write(STATUS, 0x0001)
    run.read(STATUS, half_slot_cycle(0, 700))
    status_reads(run, half_slot_cycle(1, 100), half_slot_cycle(1, 200), 5000)
    return run


def empty_stall():
    # half-slot 1 has no enabled finger, and burst 2 of half-slot 0 stalls until half-slot 2 has written its
    # first chips: chip d of burst 2 is next written by chip d - 64 or d - 576 of half-slot 2, so only chips
    # 576 and on are cut
    run = Run("empty_stall", 2, ready_low=0)
    common_startup(run, default_settings())
    run.write(CTRL, 0x0, half_slot_cycle(0) + 7200)
    status_reads(run, half_slot_cycle(0, 300), half_slot_cycle(0, 400), 5000)
    run.stall(1, 0, 100000, "cut")
    run.write(CTRL, 0x7, half_slot_cycle(1) + 7200)
    run.write(FINGER_EN, 0xFFF)
    run.read(STATUS, half_slot_cycle(2) + 9000)
    run.end_cycle += 3000
    return run


def stale_stall():
    # no finger is enabled in half-slots 1 to 15, and burst 2 of half-slot 0 stalls from its first chip until
    # 10,000 cycles into half-slot 15. None of its words is written again, so it is sent whole however far the
    # half-slot count has run on. Half-slot 16 writes the same words and is sent whole too.
    run = Run("stale_stall", 17, ready_low=0)
    common_startup(run, default_settings())
    run.extend_lanes()
    run.write(FINGER_EN, 0x000, half_slot_cycle(0) + 7200)
    last_sample = max(model.sample_cycle(half_slot_cycle(0), 1023, WORKLOAD_OFFSETS[finger], finger // 4)
                      for finger in range(12))
    run.stall(1, 0, half_slot_cycle(15) + 10000 - last_sample, "exact")
    run.write(FINGER_EN, 0xFFF, half_slot_cycle(15) + 7200)
    run.read(STATUS, half_slot_cycle(15, 400))
    run.write(STATUS, 0x0001)
    run.read(STATUS, half_slot_cycle(16, 700))
    run.read(STATUS, half_slot_cycle(17) + 9000)
    run.end_cycle += 3000
    return run


SECOND_START = 16


def burst_window(half, number, carriers, second_start):
    """earliest and latest start of a burst that finds no other burst running or waiting, as the model
    takes it, with every finger of the carriers enabled at the workload's offsets"""
    start = half_slot_cycle(half)
    chip = PILOT_LAST if number == 1 else 1023
    edge = max(sample_cycle(start, chip, WORKLOAD_OFFSETS[finger], finger // 4)
               for finger in range(12) if finger // 4 in carriers) + 2
    return (edge + 1, edge + 96) if number == 1 else (edge + 3, edge + second_start)


def overwrite_cycle(half, number, position, carriers, following):
    """first write on the word of a burst position: chip d + 512 of the same half-slot, or else chip d - 288
    of the next, where the next has the carrier"""
    carrier = carriers[position // DATA_SPLIT]
    data_chip = position % DATA_SPLIT + (0 if number == 1 else DATA_SPLIT)
    if data_chip < 288:
        later, chip = half, data_chip + 512
    elif carrier in following:
        later, chip = half + 1, data_chip - 288
    else:
        return float("inf")
    return min(sample_cycle(half_slot_cycle(later), finger_chip_number(chip), WORKLOAD_OFFSETS[finger], carrier)
               for finger in range(4 * carrier, 4 * carrier + 4)) + 2


def race_stall(half, number, carriers, following, delay, margin, cut):
    """stall from delay whose reads after it come just past the model's window of a sure overwrite (cut),
    or just ahead of its window of a possible one, by margin cycles more"""
    earliest, latest = burst_window(half, number, carriers, SECOND_START)
    positions = range(-(-(delay + 4) // 2), len(carriers) * DATA_SPLIT)
    overwrites = {position: overwrite_cycle(half, number, position, carriers, following) for position in positions}
    if cut:
        # the position that its overwrite reaches first against its read, surely read after the stall
        sure = [position for position in positions if 2 * position > delay + 24]
        position = min(sure, key=lambda item: overwrites[item] - 2 * item)
        length = overwrites[position] + 101 + margin - (earliest + 2 * position - 24)
    else:
        length = min(overwrites[position] - 41 - margin - (latest + 2 * position + 24) for position in positions)
    if length == float("inf"):
        raise model.ScheduleError("race of burst %d of half-slot %d has no overwrite" % (number, half))
    return length


def overrun_edge():
    # out_ready returns just after the write that overwrites the first chip read after a stall (cut), or
    # just before it (clear), by the margin more. Each half-slot stalls burst 1, raced by its own chips
    # d + 512, and burst 2, raced by the next half-slot's chips d - 288, and sets the next half-slot's
    # carriers. With a delay of 700 or 1500 cycles, the reads that may come before the stall end on words
    # that nothing writes again, so the race is on the first chip of carrier 1 or 2 and the cut is pinned
    # to it. Shorter delays race carrier 0 or 1 from chips whose low address bits differ from race to race.
    cut = True
    clear = False
    # carriers, then delay, margin and outcome of burst 1 and of burst 2
    races = [
        ((0, 1), (700, 0, cut), (700, 0, cut)),
        ((0, 1), (700, 192, cut), (700, 288, cut)),
        ((0, 1, 2), (1500, 0, cut), (1500, 96, cut)),
        ((0, 1, 2), (1500, 0, clear), (80, 0, clear)),
        ((0, 1), (840, 0, clear), (808, 0, clear)),
        ((0, 1), (860, 0, cut), (842, 0, clear)),
        ((0, 1), (1000, 0, clear), (142, 0, clear)),
        ((0,), (190, 0, clear), (106, 0, cut)),
        ((0, 1), (910, 0, clear), (80, 0, cut)),
        ((0,), None, None),
    ]
    run = Run("overrun_edge", len(races), ready_low=0, second_start=SECOND_START)
    common_startup(run, default_settings(carriers=3))
    run.extend_lanes()
    for half, (carriers, first, second) in enumerate(races):
        following = races[half + 1][0] if half + 1 < len(races) else ()
        if following:
            run.write(CTRL, sum(1 << carrier for carrier in following), half_slot_cycle(half) + 6000)
        for number, race in ((1, first), (2, second)):
            if race is None:
                continue
            delay, margin, outcome = race
            length = race_stall(half, number, carriers, following, delay, margin, outcome)
            run.stall(2 * half + number - 1, delay, length, "cut" if outcome else "exact")
    run.read(STATUS, half_slot_cycle(len(races) - 1, 300))
    return run


def last_data_sample(half, offsets):
    return max(model.sample_cycle(half_slot_cycle(half), 1023, offsets[finger], finger // 4) for finger in range(12))


def dropped_regrid():
    # every offset 0, and burst 2 of half-slot 0 stalls from its first chip until 1,000 cycles into half-slot 2,
    # which a strobe off the grid starts 2,736 cycles into half-slot 1. Half-slot 1 has written only the words
    # of chips 288 and on of half-slot 0, which burst 1 has sent, and chip e of half-slot 2 lands on the word of
    # chip e + 576, so burst 2 is sent whole up to chip 575 and cut from chip 576
    run = Run("dropped_regrid", 2, ready_low=0, second_start=SECOND_START)
    common_startup(run, default_settings(offsets=[0] * 12))
    status_reads(run, half_slot_cycle(0, 300), half_slot_cycle(0, 400), 5000)
    restart = half_slot_cycle(1) + 2736
    run.tick_strobe(restart)
    run.stall(1, 0, restart + 1000 - last_data_sample(0, [0] * 12), "cut")
    run.read(STATUS, restart + 10000)
    run.write(STATUS, 0x0001)
    run.read(STATUS, restart + 20000)
    status_reads(run, restart + 60000, restart + 70000, 5000)
    return run


def dropped_reload():
    # as dropped_regrid, with half-slot 1 dropped by a PN_PHASE write taken about 2,300 cycles into it and
    # half-slot 2 started by the strobe at its natural start, which locks the new phase. The stall is about
    # 99,300 cycles, and burst 2 is again sent whole up to chip 575 and cut from chip 576.
    run = Run("dropped_reload", 3, ready_low=0, second_start=SECOND_START)
    common_startup(run, default_settings(offsets=[0] * 12))
    status_reads(run, half_slot_cycle(0, 300), half_slot_cycle(0, 400), 5000)
    run.write(PN_PHASE, PHASE + 2048, half_slot_cycle(1) + 2280)
    run.tick_strobe(half_slot_cycle(2))
    run.stall(1, 0, half_slot_cycle(2) + 1000 - last_data_sample(0, [0] * 12), "cut")
    run.read(STATUS, half_slot_cycle(2) + 10000)
    run.write(STATUS, 0x0001)
    run.read(STATUS, half_slot_cycle(2) + 20000)
    status_reads(run, half_slot_cycle(2, 700), half_slot_cycle(2, 800), 5000)
    return run


def idle_stall():
    # every offset 0, no finger enabled in half-slots 1 to 15, and burst 2 of half-slot 0 stalls from its first
    # chip until 10,000 cycles into half-slot 15. Nothing writes its words again, so it is sent whole and
    # STATUS.overrun stays clear.
    run = Run("idle_stall", 15, ready_low=0)
    run.end_cycle += 12000
    common_startup(run, default_settings(offsets=[0] * 12))
    run.extend_lanes()
    run.write(FINGER_EN, 0x000, half_slot_cycle(0) + 7200)
    run.stall(1, 0, half_slot_cycle(15) + 10000 - last_data_sample(0, [0] * 12), "exact")
    run.read(STATUS, half_slot_cycle(8))
    run.read(STATUS, half_slot_cycle(15) + 5000)
    run.read(STATUS, half_slot_cycle(15) + 15000)
    run.read(FRAME_ERR)
    return run


def last_pilot_sample(half, offsets):
    return max(model.sample_cycle(half_slot_cycle(half), PILOT_LAST, offsets[finger], finger // 4)
               for finger in range(12))


def waiting_cut():
    # every offset 0. Burst 1 of half-slot 0 stalls from its first chip until 20,000 cycles into half-slot 1,
    # which has carrier 0 off, and burst 2 waits behind it. Chip e of half-slot 1 lands on the word of chip
    # e + 288, so carrier 1's chips 400 and on are written again during the wait: burst 2 sends carrier 0
    # whole and is cut at carrier 1's chip 400. Then burst 1 of half-slot 1 stalls until 3,000 cycles into
    # half-slot 3, over half-slot 2 with no carrier, and burst 2 of half-slot 1 waits. Chip e of half-slot 3
    # lands on the word of its chip e + 576, so that burst is cut at chip 576 and not before.
    offsets = [0] * 12
    run = Run("waiting_cut", 4, ready_low=0)
    common_startup(run, default_settings(offsets=offsets))
    run.write(CTRL, 0x6, half_slot_cycle(0) + 7200)
    status_reads(run, half_slot_cycle(0, 300), half_slot_cycle(0, 400), 5000)
    run.stall(0, 0, half_slot_cycle(1) + 20000 - last_pilot_sample(0, offsets), "cut")
    run.write(CTRL, 0x0, half_slot_cycle(1) + 7200)
    run.read(STATUS, half_slot_cycle(1) + 30000)
    run.write(STATUS, 0x0001)
    run.read(STATUS, half_slot_cycle(1) + 40000)
    run.stall(2, 0, half_slot_cycle(3) + 3000 - last_pilot_sample(1, offsets), "cut")
    run.write(CTRL, 0x6, half_slot_cycle(2) + 7200)
    run.read(STATUS, half_slot_cycle(3) + 20000)
    return run


def waiting_idle():
    # every offset 0 and no finger enabled in half-slots 1 to 16. Burst 1 of half-slot 0 stalls from carrier
    # 2's chip 320, whose words only half-slot 1 would write, until 10,000 cycles into half-slot 16, and burst 2
    # waits behind it all that time. Nothing writes the words of either again, so both are sent whole and
    # STATUS.overrun stays clear.
    offsets = [0] * 12
    run = Run("waiting_idle", 16, ready_low=0)
    run.end_cycle += 12000
    common_startup(run, default_settings(offsets=offsets))
    run.extend_lanes()
    run.write(FINGER_EN, 0x000, half_slot_cycle(0) + 7200)
    delay = 2240
    run.stall(0, delay, half_slot_cycle(16) + 10000 - last_pilot_sample(0, offsets) - delay, "exact")
    run.read(STATUS, half_slot_cycle(8))
    run.read(STATUS, half_slot_cycle(16) + 5000)
    run.read(STATUS, half_slot_cycle(16) + 20000)
    run.read(FRAME_ERR)
    return run


def dropped_later():
    # every offset 0. Burst 2 of half-slot 0 stalls from its first chip until 30,000 cycles into half-slot 1,
    # which has carrier 0 off and is dropped by a PN_PHASE write taken about 25,000 cycles into it. By then it
    # has written carriers 1 and 2 up to about chip 260, on the words of chips 288 to 548, so burst 2 sends
    # carrier 0 whole and is cut at carrier 1's chip 400. Then burst 2 of half-slot 2, which the locking strobe
    # starts, stalls from its first chip until 1,000 cycles into half-slot 5. Half-slot 3 has no finger, and
    # half-slot 4 is dropped by a strobe off the grid 14,928 cycles into it, after writing chips 0 to about 155
    # on the words of chips 576 to 731 of half-slot 2, so that burst is cut at chip 576.
    offsets = [0] * 12
    run = Run("dropped_later", 5, ready_low=0, second_start=SECOND_START)
    common_startup(run, default_settings(offsets=offsets))
    run.write(CTRL, 0x6, half_slot_cycle(0) + 7200)
    status_reads(run, half_slot_cycle(0, 300), half_slot_cycle(0, 400), 5000)
    run.stall(1, 0, half_slot_cycle(1) + 30000 - last_data_sample(0, offsets), "cut")
    run.write(PN_PHASE, PHASE + 2048, half_slot_cycle(1) + 25000)
    run.read(STATUS, half_slot_cycle(1) + 35000)
    run.write(STATUS, 0x0001)
    run.write(CTRL, 0x7)
    run.read(STATUS, half_slot_cycle(1) + 45000)
    run.tick_strobe(half_slot_cycle(2))
    run.write(FINGER_EN, 0x000, half_slot_cycle(2) + 7200)
    restart = half_slot_cycle(4) + 14928
    run.stall(3, 0, restart + 1000 - last_data_sample(2, offsets), "cut")
    run.write(FINGER_EN, 0xFFF, half_slot_cycle(3) + 7200)
    run.tick_strobe(restart)
    run.read(STATUS, restart + 10000)
    run.end_cycle = restart + 30000
    return run


RUNS = [workload, one_offset, offset_range, stall, drain_rules, burst_queue, config_change, reset_dclk, reset_lanes,
        ring, lane_faults, write_queue, idle_resume, regrid_overrun, empty_stall, stale_stall,
        overrun_edge, dropped_regrid, dropped_reload, idle_stall, waiting_cut, waiting_idle, dropped_later]
