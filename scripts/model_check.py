#!/usr/bin/env python3
# ----------------------------------------------------------------------
# model_check.py   Independent recomputation of the model cross-check
# ----------------------------------------------------------------------

import argparse
import math
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

STREAMS = 16
SUBCARRIERS = 139
ZOOM = range(-8, 9)
ADVANCES = 2224
PHASE_TURN = 139 * 2224
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

ZC_COS = [round_away(32767 * math.cos(2 * math.pi * n / 139)) for n in range(SUBCARRIERS)]
ZC_SIN = [round_away(32767 * math.sin(2 * math.pi * n / 139)) for n in range(SUBCARRIERS)]


def ideal_entry(i):
    angle = (i + 0.5) * math.pi / 1024
    c = round_away(32767 * math.cos(angle))
    s = round_away(32767 * math.sin(angle))
    return ((s & 0xFFFF) << 16) | (c & 0xFFFF)


def zc_index(u, k):
    return u * (k * (k + 1) // 2) % SUBCARRIERS


# ----------------------------------------------------------------------
# Generator, the same xorshift32 and draw order as the package
# ----------------------------------------------------------------------

class Generator:
    def __init__(self, seed, noise):
        self.state = seed or 1
        self.noise = noise
        self.paths = []

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def draw_noise(self):
        if self.noise == 0:
            return 0
        return self.next() % (2 * self.noise + 1) - self.noise

    def add_path(self, u, delay, amplitude):
        self.paths.append((u, delay % ADVANCES, amplitude))

    def fill(self, streams):
        for stream in range(STREAMS):
            drawn = []
            for _ in self.paths:
                beam = self.next() % PHASE_TURN
                gain = (16 - self.next() % 8)
                drawn.append(beam)
                drawn.append(gain)
            for k in range(SUBCARRIERS):
                sum_re = 0.0
                sum_im = 0.0
                for p, (u, delay, amplitude) in enumerate(self.paths):
                    beam = drawn[2 * p]
                    gain = amplitude * drawn[2 * p + 1] // 16
                    turn = (beam - zc_index(u, k) * 2224 - k * delay * 139) % PHASE_TURN
                    angle = 2.0 * math.pi * turn / 309136.0
                    sum_re = sum_re + gain * math.cos(angle)
                    sum_im = sum_im + gain * math.sin(angle)
                xi = round_away(sum_re) + self.draw_noise()
                xq = round_away(sum_im) + self.draw_noise()
                xi = max(-32768, min(32767, xi))
                xq = max(-32768, min(32767, xq))
                streams[stream].append(((xq & 0xFFFF) << 16) | (xi & 0xFFFF))


# ----------------------------------------------------------------------
# Occasion
# ----------------------------------------------------------------------

def phase_step(j):
    return math.floor(Fraction(j * (1 << 24), 1112) + Fraction(1, 2))


def twiddle(phi, table):
    octant = phi >> 21
    index = (phi >> 13) & 0xFF
    entry = table[255 - index if octant & 1 else index]
    c = signed(entry, 16)
    s = signed(entry >> 16, 16)
    re, im = (s, c) if octant & 1 else (c, s)
    for _ in range(octant >> 1):
        re, im = -im, re
    return re, im


def cordic(x_re, x_im):
    if x_re < 0:
        x, y, z = -x_re, -x_im, 32768
    else:
        x, y, z = x_re, x_im, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x, y, z = signed(x, 31), signed(y, 31), signed(z, 17)
    return signed(signed(z + 8, 17) >> 4, 12)


def take_candidates(beats):
    stored = []
    dropped = 0
    used = 0
    closed = False
    state = "open"
    for beat in beats:
        if state == "done":
            break
        used += 1
        last = (beat >> 10) & 1
        empty = (beat >> 11) & 1
        if state == "full":
            dropped += 1
            if last:
                state = "done"
            continue
        if empty:
            if last:
                closed = True
                state = "done"
            else:
                dropped += 1
            continue
        stored.append(beat)
        if last:
            closed = True
            state = "done"
        elif len(stored) == 32:
            closed = True
            state = "full"
    return stored, dropped, used, closed


class Occasion:
    def __init__(self, u0=0, u1=0):
        self.roots = (u0, u1)
        self.table = [ideal_entry(i) for i in range(256)]
        self.window = 0
        self.streams = [[] for _ in range(STREAMS)]
        self.beats = []

    def ingest(self):
        self.short = any(len(s) < SUBCARRIERS for s in self.streams)
        self.long = any(len(s) > SUBCARRIERS for s in self.streams)
        self.products = np.zeros((2, STREAMS, SUBCARRIERS, 2), dtype=np.int64)
        self.bank = []
        for stream, samples in enumerate(self.streams):
            words = []
            for k in range(SUBCARRIERS):
                word = 0
                if k < len(samples):
                    xi = signed(samples[k], 16)
                    xq = signed(samples[k] >> 16, 16)
                    for r, u in enumerate(self.roots):
                        n = zc_index(u, k)
                        p_re = (xi * ZC_COS[n] - xq * ZC_SIN[n]) >> 20
                        p_im = (xi * ZC_SIN[n] + xq * ZC_COS[n]) >> 20
                        self.products[r, stream, k] = (p_re, p_im)
                        word |= (p_re & 0xFFF) << (24 * r)
                        word |= (p_im & 0xFFF) << (24 * r + 12)
                words.append(word)
            self.bank.append(words)

    def lane_sum(self, root, bin_mod, m, first, stop):
        step = phase_step((8 * bin_mod + m) % 1112)
        w = np.array([twiddle(k * step % (1 << 24), self.table) for k in range(first, stop)],
                     dtype=np.int64)
        p = self.products[root, :, first:stop]
        re = (p[:, :, 0] * w[:, 0] - p[:, :, 1] * w[:, 1]).sum(axis=1)
        im = (p[:, :, 0] * w[:, 1] + p[:, :, 1] * w[:, 0]).sum(axis=1)
        return [(signed(int(a), 36), signed(int(b), 36)) for a, b in zip(re, im)]

    def prepare(self):
        self.ingest()
        self.stored, self.dropped, self.used, self.closed = take_candidates(self.beats)
        self.zoom = []
        self.halves = []
        for beat in self.stored:
            bin_mod = (beat & 0xFF) % SUBCARRIERS
            root = (beat >> 8) & 1
            self.zoom.append({m: self.lane_sum(root, bin_mod, m, 0, SUBCARRIERS) for m in ZOOM})
            self.halves.append({m: (self.lane_sum(root, bin_mod, m, 0, 70),
                                    self.lane_sum(root, bin_mod, m, 70, SUBCARRIERS)) for m in ZOOM})

    def evaluate(self, w):
        overflow = False

        def cut(d):
            nonlocal overflow
            if not -(1 << 11) <= d >> w < (1 << 11):
                overflow = True
            return signed(d >> w, 12)

        self.fits = []
        self.results = []
        for index, beat in enumerate(self.stored):
            power = {}
            for m in ZOOM:
                power[m] = sum(cut(re) ** 2 + cut(im) ** 2 for re, im in self.zoom[index][m])
            peak = max(ZOOM, key=lambda m: (power[m], -m))
            fine = 0
            if -8 < peak < 8:
                left, centre, right = power[peak - 1], power[peak], power[peak + 1]
                curve = 2 * centre - left - right
                if curve > 0 and 2 * (right - left) >= curve:
                    fine = 1
                if curve > 0 and 2 * (left - right) >= curve:
                    fine = -1
            lower, upper = self.halves[index][peak]
            cross_re = cross_im = 0
            for (l_re, l_im), (u_re, u_im) in zip(lower, upper):
                l_re, l_im, u_re, u_im = cut(l_re), cut(l_im), cut(u_re), cut(u_im)
                cross_re += u_re * l_re + u_im * l_im
                cross_im += u_im * l_re - u_re * l_im
            slope = cordic(cross_re, cross_im)
            bin_field = beat & 0xFF
            advance = (16 * (bin_field % SUBCARRIERS) + 2 * peak + fine) % ADVANCES
            self.fits.append((power, peak, fine, cross_re, cross_im, slope, advance))
            data = (advance
                    | (slope & 0xFFF) << 12
                    | index << 24
                    | ((beat >> 8) & 3) << 29
                    | bin_field << 32
                    | (peak & 0x1F) << 40
                    | (fine & 0x3) << 45
                    | ((power[peak] >> 12) & 0xFFFF) << 48)
            self.results.append(data)
        if self.closed and not self.stored:
            self.results.append(1 << 31)
        self.overflow = overflow
        return overflow

    def suggest_window(self):
        self.prepare()
        return next((w for w in range(32) if not self.evaluate(w)), 31)

    def run(self):
        self.prepare()
        self.evaluate(self.window)


# ----------------------------------------------------------------------
# Cases, built exactly as the self-check testbench builds them
# ----------------------------------------------------------------------

def candidate(bin_value, root=0, priority=0, last=0, empty=0):
    return empty << 11 | last << 10 | priority << 9 | root << 8 | bin_value


def case_basic():
    occasion = Occasion(25, 113)
    source = Generator(1, 40)
    source.add_path(25, 300, 9000)
    source.add_path(113, 1700, 7000)
    source.add_path(25, 1000, 3000)
    source.fill(occasion.streams)
    occasion.beats = [candidate(19, 0, 1), candidate(106, 1), candidate(158), candidate(0, empty=1),
                      candidate(62, 0, 1), candidate(106), candidate(20, 1, last=1)]
    occasion.window = occasion.suggest_window()
    return occasion


def case_edges():
    occasion = Occasion(1, 138)
    source = Generator(7, 200)
    source.add_path(1, 2220, 12000)
    source.add_path(138, 5, 12000)
    source.fill(occasion.streams)
    draw = Generator(77, 0)
    del occasion.streams[3][100:]
    occasion.streams[12] = []
    occasion.streams[7] += [draw.next() for _ in range(6)]
    for i in range(0, 256, 37):
        occasion.table[i] = draw.next()
    occasion.table[5] = 0x80008000
    occasion.beats = [candidate(0, empty=1)]
    occasion.beats += [draw.next() % 1024 for _ in range(34)]
    occasion.beats += [candidate(4, 1, last=1), candidate(5, 1, last=1)]
    occasion.window = occasion.suggest_window() - 2
    return occasion


def case_empty():
    occasion = Occasion()
    occasion.beats = [candidate(0, empty=1), candidate(0, last=1, empty=1)]
    return occasion


def case_silent():
    occasion = Occasion()
    occasion.beats = [candidate(30), candidate(250, 1, 1, last=1)]
    return occasion


def cordic_lines():
    draw = Generator(5, 0)
    lines = []
    for i in range(200):
        x_re = signed(draw.next(), 32) >> (3 + i % 29)
        x_im = signed(draw.next(), 32) >> (3 + i % 29)
        lines.append(f"model cordic {i} {x_re} {x_im} {cordic(x_re, x_im)}")
    return lines


def report(name, occasion):
    occasion.run()
    lines = [f"model case {name} window {occasion.window} short {int(occasion.short)} "
             f"long {int(occasion.long)} overflow {int(occasion.overflow)} closed {int(occasion.closed)} "
             f"consumed {occasion.used} dropped {occasion.dropped} stored {len(occasion.stored)}"]
    for stream, words in enumerate(occasion.bank):
        digest = 0
        for word in words:
            digest = (digest * 31 + word) & 0xFFFFFFFFFFFFFFFF
        lines.append(f"model bank {stream} {digest:016x}")
    for index, (power, peak, fine, cross_re, cross_im, slope, advance) in enumerate(occasion.fits):
        lines.append(f"model power {index} " + " ".join(str(power[m]) for m in ZOOM))
        lines.append(f"model fit {index} peak {peak} fine {fine} cross {cross_re} {cross_im} "
                     f"slope {slope} advance {advance}")
    count = len(occasion.results)
    for index, data in enumerate(occasion.results):
        last = int(occasion.closed and index == count - 1)
        lines.append(f"model beat {index} {data:016x} last {last}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", metavar="DIR", help="also write the reference tables and expected printout")
    args = parser.parse_args()

    lines = [f"model zc {n} {ZC_COS[n]} {ZC_SIN[n]}" for n in range(SUBCARRIERS)]
    lines += [f"model twiddle {i} {ideal_entry(i):08x}" for i in range(256)]
    lines += cordic_lines()
    lines += report("basic", case_basic())
    lines += report("edges", case_edges())
    lines += report("empty", case_empty())
    lines += report("silent", case_silent())
    print("\n".join(lines))

    if args.write:
        folder = Path(args.write)
        (folder / "zc_reference.hex").write_text(
            "".join(f"{(ZC_SIN[n] & 0xFFFF) << 16 | (ZC_COS[n] & 0xFFFF):08x}\n" for n in range(SUBCARRIERS)))
        (folder / "twiddle_table.hex").write_text("".join(f"{ideal_entry(i):08x}\n" for i in range(256)))
        (folder / "model_check.txt").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
