import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference as ref

SAMPLE_RATE = 16.368e6
INTERMEDIATE_FREQUENCY = 4.092e6
GENERATOR = "python3 model/scenario.py"


def frequency_word(doppler_hz):
    return int(round((INTERMEDIATE_FREQUENCY + doppler_hz) / SAMPLE_RATE * (1 << 24))) & 0xFFFFFF


class Emitter:
    def __init__(self, prn, amplitude, position, frequency, phase):
        self.prn = prn
        self.amplitude = amplitude
        self.position = position
        self.frequency = frequency
        self.phase = phase

    def signal(self, count):
        offsets = np.arange(count, dtype=np.int64)
        positions = (self.position + offsets) % ref.EPOCH_SAMPLES
        signs = 1 - 2 * ref.ca_code(self.prn)[positions // ref.SAMPLES_PER_CHIP]
        cycles = ((self.phase + offsets * self.frequency) % (1 << 24)) / float(1 << 24)
        return self.amplitude / 16.0 * signs * np.exp(2j * np.pi * cycles)


def adc_samples(emitters, count, noise, rng):
    total = np.zeros(count, dtype=complex)
    for emitter in emitters:
        total += emitter.signal(count)
    total += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    smp_i = np.clip(np.round(total.real), -8, 7).astype(np.int64)
    smp_q = np.clip(np.round(total.imag), -8, 7).astype(np.int64)
    return smp_i, smp_q


def epoch_position(first_epoch):
    return (ref.EPOCH_SAMPLES - first_epoch) % ref.EPOCH_SAMPLES


class Workload:

    seed = 20160
    noise = 1.2
    res_thresh = 24
    alarm_thresh = 0x9000
    alarm_ctrl = 0x10

    # About 490 Hz. With PRN 5's carrier it puts 14 carrier phases of Doppler bin 9 within 2^-24 cycle of a
    # sector boundary, where the 500 Hz default puts none, so that the low phase bits of the replay count.
    doppler_step_1 = 0x0001F61D

    def __init__(self):
        rng = np.random.default_rng(self.seed)

        # channel, prn, tracked amplitude, true amplitude, first epoch, doppler (Hz), phase (1/256 cycle)
        satellites = [
            (0, 32, 30, 30, 100, 1200.0, 17),
            (1, 5, 32, 32, 220, -2300.0, 90),
            (2, 12, 24, 24, 350, 3100.0, 200),
            (3, 19, 36, 40, 480, -700.0, 45),
            (4, 24, 24, 24, None, 400.0, 130),
            (5, 7, 20, 20, None, -1500.0, 250),
            (6, 2, 16, 16, None, 2600.0, 3),
            (7, 28, 12, 12, None, -3300.0, 77),
        ]
        self.targets = [32, 5, 12, 19]

        self.updates = []
        emitters = []
        positions = {}
        frequencies = {}
        for channel, prn, tracked, amplitude, first_epoch, doppler, phase in satellites:
            if first_epoch is None:
                position = int(rng.integers(0, ref.EPOCH_SAMPLES))
            else:
                position = epoch_position(first_epoch)
            frequency = frequency_word(doppler)
            positions[prn] = position
            frequencies[prn] = frequency
            self.updates.append(ref.encode_update(channel, 1, prn, tracked, position, frequency, phase))
            emitters.append(Emitter(prn, amplitude, position, frequency, phase << 16))

        # multipath 12 samples late on PRN 5, spoofer 40 samples late and two Doppler bins up on PRN 12
        emitters.append(Emitter(5, 20, positions[5] - 12, frequencies[5], (90 + 64) << 16))
        spoof_frequency = (frequencies[12] + 2 * (ref.PARTITION_RESET["DOPPLER_STEP"] >> 8)) & 0xFFFFFF
        emitters.append(Emitter(12, 24, positions[12] - 40, spoof_frequency, 5 << 16))

        # spoofer 50 samples late and three of partition 1's Doppler bins down on PRN 5
        spoof_frequency = (frequencies[5] - 3 * (self.doppler_step_1 >> 8)) & 0xFFFFFF
        emitters.append(Emitter(5, 28, positions[5] - 50, spoof_frequency, 40 << 16))

        self.sample_count = max(s[4] for s in satellites if s[4] is not None) + ref.EPOCH_SAMPLES + 64
        self.smp_i, self.smp_q = adc_samples(emitters, self.sample_count, self.noise, rng)

        # partition settings: shift, excl, doppler step, ctrl
        self.partition_settings = [
            (12, 0x108, 0x00020080, 0x8),
            (14, 0x108, self.doppler_step_1, 0x0),
            (16, 0x00A, 0x00020080, 0x0),
            (11, 0x204, 0x00018000, 0x0),
        ]

    def register_writes(self):
        target = 0
        for partition, prn in enumerate(self.targets):
            target |= prn << (8 * partition)
        writes = [
            (0x0005, self.res_thresh),
            (0x0006, target),
            (0x0007, self.alarm_thresh),
            (0x0008, self.alarm_ctrl),
        ]
        for partition, (shift, excl, step, ctrl) in enumerate(self.partition_settings):
            base = (partition + 1) << 8
            writes += [(base + 0x04, shift), (base + 0x03, excl), (base + 0x02, step), (base + 0x00, ctrl)]
        for partition, (_, _, _, ctrl) in enumerate(self.partition_settings):
            writes.append((((partition + 1) << 8) + 0x00, ctrl | 1))
        return writes

    def run_model(self):
        intake = ref.TrackingIntake()
        for word in self.updates:
            intake.accept(word)
        scu = ref.Cancellation()
        scu.commit(intake)
        residual_i, residual_q, epochs = scu.run(self.smp_i, self.smp_q)
        res_data = ref.requantize(residual_i, residual_q, self.res_thresh)
        self.saturated = int(np.sum(np.abs(residual_i) >= 511) + np.sum(np.abs(residual_q) >= 511))
        alarm = ref.AlarmFilter()
        alarm.threshold = self.alarm_thresh
        alarm.write_ctrl(self.alarm_ctrl)
        self.results = []
        for partition, prn in enumerate(self.targets):
            model = ref.Partition()
            shift, excl, step, ctrl = self.partition_settings[partition]
            model.write(0x04, shift)
            model.write(0x03, excl)
            model.write(0x02, step)
            model.write(0x00, ctrl)
            flags, res_prn, res_freq = ref.residual_fields(scu.channels, epochs, prn)
            first = int(np.argmax(flags))
            assert flags[first], "no epoch for partition %d" % partition
            words = model.map(res_data[first:first + ref.EPOCH_SAMPLES], res_prn, res_freq)
            block = [alarm.offer(partition, word) for word in words]
            self.results.append((first, model, block))
        self.alarm_count = alarm.alarm_count
        return self.results


class SecondMap:
    # partition 3 watches PRN 32 on the workload's samples, repeated, in continuous accumulating mode; the epoch
    # of its second map depends on TAPS, so every candidate is written
    partition = 3
    prn = 32
    shift = 14
    ctrl = 0xC
    candidates = (2, 3, 4)

    # Every channel is tracked far above its true amplitude, rising with the channel number. The loop then
    # saturates, and the strongest-first order, the reverse of the channel order, decides the residual.
    amplitudes = [150 + 15 * channel for channel in range(ref.CHANNELS)]

    def __init__(self, workload):
        self.workload = workload
        self.updates = []
        for word in workload.updates:
            amplitude = self.amplitudes[(word >> 61) & 7]
            self.updates.append((word & ~(0xFF << 47)) | (amplitude << 47))

    def residual(self, total):
        workload = self.workload
        indices = np.arange(total) % workload.sample_count
        intake = ref.TrackingIntake()
        for word in self.updates:
            intake.accept(word)
        scu = ref.Cancellation()
        scu.commit(intake)
        residual_i, residual_q, epochs = scu.run(workload.smp_i[indices], workload.smp_q[indices])
        saturated = int(np.sum(np.abs(residual_i) >= 511) + np.sum(np.abs(residual_q) >= 511))
        return ref.requantize(residual_i, residual_q, ref.RES_THRESH_RESET), scu.channels, epochs, saturated

    def run_model(self):
        total = 100 + (max(self.candidates) + 1) * ref.EPOCH_SAMPLES
        res_data, channels, epochs, self.saturated = self.residual(total)
        flags, res_prn, res_freq = ref.residual_fields(channels, epochs, self.prn)
        starts = np.flatnonzero(flags)
        self.results = []
        for candidate in self.candidates:
            model = ref.Partition()
            model.write(0x04, self.shift)
            model.write(0x00, self.ctrl)
            alarm = ref.AlarmFilter()
            block = []
            for start in (starts[0], starts[candidate]):
                words = model.map(res_data[start:start + ref.EPOCH_SAMPLES], res_prn, res_freq)
                block += [alarm.offer(self.partition, word) for word in words]
                if start == starts[0]:
                    first = (model.peak0, model.peak1, model.map_sum)
            sent = [word for word in block if word is not None]
            self.results.append((candidate, int(starts[0]), int(starts[candidate]), first, model, sent,
                                 alarm.alarm_count))
        return self.results


class PrnChange:
    # Partition 0 runs beside the second case: a map of PRN 5, then, once TARGET names PRN 7, a map with accumulate
    # set that must start fresh. Which epoch of PRN 7 it starts at depends on TAPS, so every candidate is written.
    partition = 0
    first_prn = 5
    second_prn = 7
    shift = 16
    ctrl = 0x8
    candidates = (1, 2, 3)

    def __init__(self, second):
        self.second = second

    def run_model(self):
        res_data, channels, epochs, _ = self.second.residual((max(self.candidates) + 2) * ref.EPOCH_SAMPLES)
        flags, first_prn, first_freq = ref.residual_fields(channels, epochs, self.first_prn)
        self.first = int(np.flatnonzero(flags)[0])
        flags, second_prn, second_freq = ref.residual_fields(channels, epochs, self.second_prn)
        starts = np.flatnonzero(flags)
        self.results = []
        for candidate in self.candidates:
            start = int(starts[candidate])
            assert start + ref.EPOCH_SAMPLES <= len(res_data)
            model = ref.Partition()
            model.write(0x04, self.shift)
            model.write(0x00, self.ctrl)
            alarm = ref.AlarmFilter()
            words = model.map(res_data[self.first:self.first + ref.EPOCH_SAMPLES], first_prn, first_freq)
            sent = [alarm.offer(self.partition, word) for word in words]
            first_cells = model.cells.copy()
            self.first_map = (model.peak0, model.peak1, model.map_sum)
            words = model.map(res_data[start:start + ref.EPOCH_SAMPLES], second_prn, second_freq)
            sent += [alarm.offer(self.partition, word) for word in words]
            accumulated = int(np.minimum(65535, first_cells + model.cells).sum()) & 0xFFFFFFFF

            # the bench checks partition 3's words and ALARM_COUNT alone, so partition 0 must send none
            assert not any(sent) and alarm.alarm_count == 0
            assert accumulated != model.map_sum
            self.results.append((candidate, start, model, accumulated))
        return self.results


class StrongSignal:
    # A clean signal tracked at amplitude 0, which leaves it uncancelled. Its correlation sums come near 126,000,
    # where the squares reach the high partial products of the power multiplier.
    prn = 21
    amplitude = 64
    first_epoch = 100
    doppler = -1300.0
    phase = 10
    res_thresh = 24
    shift = 18
    partition = 0

    def __init__(self):
        self.frequency = frequency_word(self.doppler)
        position = epoch_position(self.first_epoch)
        self.update = ref.encode_update(0, 1, self.prn, 0, position, self.frequency, self.phase)

        # two code periods, so that every epoch of the repeated vector holds the same samples
        self.sample_count = 2 * ref.EPOCH_SAMPLES
        emitter = Emitter(self.prn, self.amplitude, position, self.frequency, self.phase << 16)
        total = emitter.signal(self.sample_count)
        self.smp_i = np.clip(np.round(total.real), -8, 7).astype(np.int64)
        self.smp_q = np.clip(np.round(total.imag), -8, 7).astype(np.int64)

    def register_writes(self):
        base = (self.partition + 1) << 8
        return [(0x0005, self.res_thresh), (0x0006, self.prn << (8 * self.partition)), (base + 0x04, self.shift),
                (base + 0x02, ref.PARTITION_RESET["DOPPLER_STEP"])]

    def run_model(self):
        intake = ref.TrackingIntake()
        intake.accept(self.update)
        scu = ref.Cancellation()
        scu.commit(intake)
        residual_i, residual_q, epochs = scu.run(self.smp_i, self.smp_q)
        res_data = ref.requantize(residual_i, residual_q, self.res_thresh)
        flags, res_prn, res_freq = ref.residual_fields(scu.channels, epochs, self.prn)
        self.first = int(np.argmax(flags))
        assert self.first == self.first_epoch
        self.model = ref.Partition()
        self.model.write(0x04, self.shift)
        self.model.map(res_data[self.first:self.first + ref.EPOCH_SAMPLES], res_prn, res_freq)
        sums_i, sums_q = ref.correlate(res_data[self.first:self.first + ref.EPOCH_SAMPLES], res_prn, res_freq,
                                       self.model.doppler_step)
        self.largest = int(max(np.abs(sums_i).max(), np.abs(sums_q).max()))
        return self.model


def header(handle):
    handle.write("// generated by %s\n" % GENERATOR)


def write_cases(workload, folder):
    with open(os.path.join(folder, "workload_samples.hex"), "w") as handle:
        header(handle)
        for value_i, value_q in zip(workload.smp_i, workload.smp_q):
            handle.write("%02x\n" % (((int(value_q) & 0xF) << 4) | (int(value_i) & 0xF)))

    with open(os.path.join(folder, "workload_tracking.hex"), "w") as handle:
        header(handle)
        for word in workload.updates:
            handle.write("%016x\n" % word)

    with open(os.path.join(folder, "workload_registers.hex"), "w") as handle:
        header(handle)
        for address, data in workload.register_writes():
            handle.write("%04x%08x\n" % (address, data))

    with open(os.path.join(folder, "workload_expect.hex"), "w") as handle:
        header(handle)
        for partition, (first, model, block) in enumerate(workload.results):
            handle.write("%08x // partition %d first epoch sample\n" % (first, partition))
            handle.write("%08x // partition %d PEAK0\n" % (model.peak0, partition))
            handle.write("%08x // partition %d PEAK1\n" % (model.peak1, partition))
            handle.write("%08x // partition %d MAP_SUM\n" % (model.map_sum, partition))
            for rank, word in enumerate(block):
                handle.write("%08x // partition %d block word rank %d\n" % (word, partition, rank))
        handle.write("%08x // ALARM_COUNT\n" % workload.alarm_count)
        handle.write("%08x // samples in the vector\n" % workload.sample_count)


def write_second_map(second, folder):
    with open(os.path.join(folder, "prn32_tracking.hex"), "w") as handle:
        header(handle)
        for word in second.updates:
            handle.write("%016x\n" % word)

    with open(os.path.join(folder, "prn32_expect.hex"), "w") as handle:
        header(handle)
        for candidate, first, start, peaks, model, sent, alarm_count in second.results:
            handle.write("%08x // epoch of the second map\n" % candidate)
            handle.write("%08x // first map from sample\n" % first)
            handle.write("%08x // second map from sample\n" % start)
            handle.write("%08x // first map PEAK0\n" % peaks[0])
            handle.write("%08x // first map PEAK1\n" % peaks[1])
            handle.write("%08x // first map MAP_SUM\n" % peaks[2])
            handle.write("%08x // second map PEAK0\n" % model.peak0)
            handle.write("%08x // second map PEAK1\n" % model.peak1)
            handle.write("%08x // second map MAP_SUM\n" % model.map_sum)
            handle.write("%08x // block words sent\n" % len(sent))
            for index in range(4):
                handle.write("%08x // block word %d\n" % (sent[index] if index < len(sent) else 0, index))
            handle.write("%08x // ALARM_COUNT\n" % alarm_count)
            handle.write("%08x // spare\n" % 0)


def write_prn_change(change, folder):
    with open(os.path.join(folder, "prn_change_expect.hex"), "w") as handle:
        header(handle)
        handle.write("%08x // PRN of the first map\n" % change.first_prn)
        handle.write("%08x // PRN of the second map\n" % change.second_prn)
        handle.write("%08x // SHIFT\n" % change.shift)
        handle.write("%08x // CTRL without start\n" % change.ctrl)
        handle.write("%08x // first map from sample\n" % change.first)
        handle.write("%08x // first map PEAK0\n" % change.first_map[0])
        handle.write("%08x // first map PEAK1\n" % change.first_map[1])
        handle.write("%08x // first map MAP_SUM\n" % change.first_map[2])
        for candidate, start, model, accumulated in change.results:
            handle.write("%08x // epoch of the second PRN\n" % candidate)
            handle.write("%08x // second map from sample\n" % start)
            handle.write("%08x // second map PEAK0\n" % model.peak0)
            handle.write("%08x // second map PEAK1\n" % model.peak1)
            handle.write("%08x // second map MAP_SUM\n" % model.map_sum)
            handle.write("%08x // MAP_SUM if added to the first map\n" % accumulated)
            handle.write("%08x // spare\n" % 0)
            handle.write("%08x // spare\n" % 0)


def write_strong(strong, folder):
    with open(os.path.join(folder, "strong_samples.hex"), "w") as handle:
        header(handle)
        for value_i, value_q in zip(strong.smp_i, strong.smp_q):
            handle.write("%02x\n" % (((int(value_q) & 0xF) << 4) | (int(value_i) & 0xF)))

    with open(os.path.join(folder, "strong_tracking.hex"), "w") as handle:
        header(handle)
        handle.write("%016x\n" % strong.update)

    with open(os.path.join(folder, "strong_registers.hex"), "w") as handle:
        header(handle)
        for address, data in strong.register_writes():
            handle.write("%04x%08x\n" % (address, data))

    with open(os.path.join(folder, "strong_expect.hex"), "w") as handle:
        header(handle)
        handle.write("%08x // first epoch sample\n" % strong.first)
        handle.write("%08x // PEAK0\n" % strong.model.peak0)
        handle.write("%08x // PEAK1\n" % strong.model.peak1)
        handle.write("%08x // MAP_SUM\n" % strong.model.map_sum)
        handle.write("%08x // samples in the vector\n" % strong.sample_count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                      "tests", "cases"))
    args = parser.parse_args()

    workload = Workload()
    workload.run_model()
    write_cases(workload, args.out)
    second = SecondMap(workload)
    second.run_model()
    write_second_map(second, args.out)
    change = PrnChange(second)
    change.run_model()
    write_prn_change(change, args.out)
    strong = StrongSignal()
    strong.run_model()
    write_strong(strong, args.out)

    print("samples %d, saturated residual values %d" % (workload.sample_count, workload.saturated))
    for partition, (first, model, block) in enumerate(workload.results):
        print("partition %d epoch %5d peak0 %08x peak1 %08x sum %08x block %s"
              % (partition, first, model.peak0, model.peak1, model.map_sum,
                 " ".join("%08x" % word for word in block)))
    print("alarm count %d" % workload.alarm_count)
    print("second case: saturated residual values %d" % second.saturated)
    for candidate, first, start, peaks, model, sent, alarm_count in second.results:
        print("second map at epoch %d (sample %d): peak0 %08x peak1 %08x sum %08x sent %s alarm count %d"
              % (candidate, start, model.peak0, model.peak1, model.map_sum,
                 " ".join("%08x" % word for word in sent), alarm_count))
    print("PRN change: first map of PRN %d from sample %d: peak0 %08x peak1 %08x sum %08x"
          % (change.first_prn, change.first, change.first_map[0], change.first_map[1], change.first_map[2]))
    for candidate, start, model, accumulated in change.results:
        print("PRN change: PRN %d from epoch %d (sample %d): peak0 %08x peak1 %08x sum %08x, %08x if accumulated"
              % (change.second_prn, candidate, start, model.peak0, model.peak1, model.map_sum, accumulated))
    print("strong case: largest correlation sum %d, peak0 %08x peak1 %08x sum %08x"
          % (strong.largest, strong.model.peak0, strong.model.peak1, strong.model.map_sum))


if __name__ == "__main__":
    main()
