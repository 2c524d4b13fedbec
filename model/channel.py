"""Test channels"""

import math

import numpy as np

from ulsync_model import (RU_LOW, RU_TONES, decode_alloc, encode_alloc, encode_reference, grid_index,
                          pack_tag, pack_tone_data, ru_tones, signed16)

TONE_SPACING_HZ = 78125.0
SAMPLE_LEVEL = 400.0
GRID_TONES = 484

# The LTF signs are a pseudo-random +-1 sequence from this fixed seed, not a
# standard's table. The block reads them from the reference store, so any
# sequence exercises it.
SIGN_SEED = 20240484


def ltf_signs():
    """Sign bit per grid index (1 means -1)"""
    return np.random.default_rng(SIGN_SEED).integers(0, 2, size=GRID_TONES)


def random_calibration(rng):
    """7-bit calibration phase per antenna and grid index"""
    return rng.integers(0, 128, size=(2, GRID_TONES))


def reference_words(signs, calibration, nulls=None):
    entries = []
    for grid in range(GRID_TONES):
        null = 0 if nulls is None else int(nulls[grid])
        entries.append(encode_reference(int(signs[grid]), null, int(calibration[0][grid]),
                                        int(calibration[1][grid])))
    words = [entries[2 * m] | (entries[2 * m + 1] << 16) for m in range(GRID_TONES // 2)]
    return words + [0] * (256 - len(words))


class UserChannel:
    """Delay, CFO, paths and noise of one user"""

    def __init__(self, delay_ns, cfo_rad, paths, snr_db):
        self.delay_ns = delay_ns
        self.cfo_rad = cfo_rad
        self.paths = paths
        self.snr_db = snr_db

    def response(self, tones):
        """Channel per antenna and tone, without CFO"""
        tones = np.asarray(tones, dtype=float)
        result = np.zeros((2, len(tones)), dtype=complex)
        for excess_ns, gains in self.paths:
            delay = (self.delay_ns + excess_ns) * 1e-9
            rotation = np.exp(-2j * math.pi * tones * TONE_SPACING_HZ * delay)
            for a in range(2):
                result[a] += gains[a] * rotation
        return result

    def mean_delay_ns(self):
        power = sum(abs(gains[0]) ** 2 + abs(gains[1]) ** 2 for _, gains in self.paths)
        excess = sum((abs(gains[0]) ** 2 + abs(gains[1]) ** 2) * excess_ns
                     for excess_ns, gains in self.paths)
        return self.delay_ns + excess / power

    def levels(self):
        """Signal amplitude and complex noise RMS for a total RMS of SAMPLE_LEVEL"""
        if self.snr_db is None:
            return SAMPLE_LEVEL, 0.0
        ratio = 10.0 ** (self.snr_db / 10.0)
        return SAMPLE_LEVEL * math.sqrt(ratio / (1 + ratio)), SAMPLE_LEVEL / math.sqrt(1 + ratio)


def random_phases(rng, count):
    return np.exp(2j * math.pi * rng.random(count))


def random_user_channel(rng, profile, snr_db, delay_ns=None, cfo_rad=None):
    """profile: flat, spread (two paths up to 200 ns apart) or pair106 (two equal paths 106 ns apart)"""
    if delay_ns is None:
        delay_ns = rng.uniform(-400.0, 400.0)
    if cfo_rad is None:
        cfo_rad = rng.uniform(-1.5, 1.5)

    # Draw the paths
    if profile == "flat":
        paths = [(0.0, random_phases(rng, 2))]
    elif profile == "spread":
        second = rng.uniform(0.3, 1.0)
        scale = 1.0 / math.sqrt(1.0 + second ** 2)
        paths = [(0.0, scale * random_phases(rng, 2)),
                 (rng.uniform(20.0, 200.0), scale * second * random_phases(rng, 2))]
    elif profile == "pair106":
        scale = 1.0 / math.sqrt(2.0)
        paths = [(0.0, scale * random_phases(rng, 2)), (106.0, scale * random_phases(rng, 2))]
    else:
        raise ValueError(f"unknown profile {profile}")
    return UserChannel(delay_ns, cfo_rad, paths, snr_db)


def tone_owners(allocation):
    owners = {}
    for user in reversed(range(len(allocation))):
        fields = decode_alloc(allocation[user])
        for tone in ru_tones(fields["size_code"], fields["ru_index"]):
            owners[tone] = user
    return owners


def quantize(values):
    return np.clip(np.floor(values + 0.5), -2048, 2047).astype(int)


def response_stream(user_channels, allocation, calibration, rng, signs=None, idle_level=SAMPLE_LEVEL):
    """Tone stream of one response, symbol 0 then symbol 1, tones -244..244 each

    The channel applies -cal so that the block's +cal rotation undoes it. Tones
    outside every RU carry noise only.
    """
    if signs is None:
        signs = ltf_signs()
    owners = tone_owners(allocation[:len(user_channels)])
    tones = np.arange(-244, 245)

    # Build the noiseless values
    values = np.zeros((2, 2, len(tones)), dtype=complex)
    noise_rms = np.full(len(tones), idle_level)
    for user, user_channel in enumerate(user_channels):
        positions = [i for i, tone in enumerate(tones) if owners.get(int(tone)) == user]
        if not positions:
            continue
        amplitude, noise_rms[positions] = user_channel.levels()
        channel_values = user_channel.response(tones[positions])
        pcode = decode_alloc(allocation[user])["pcode"]
        for n in range(2):
            pattern = -1.0 if (pcode >> n) & 1 else 1.0
            rotation = np.exp(1j * n * user_channel.cfo_rad)
            for a in range(2):
                values[a, n, positions] = amplitude * pattern * rotation * channel_values[a]

    # Apply LTF sign and calibration
    for i, tone in enumerate(tones):
        grid = grid_index(int(tone))
        if grid is None:
            continue
        sign = -1.0 if signs[grid] else 1.0
        for a in range(2):
            values[a, :, i] *= sign * np.exp(-2j * math.pi * calibration[a][grid] / 128.0)

    # Add noise and quantize
    noise = (rng.standard_normal(values.shape) + 1j * rng.standard_normal(values.shape)) * noise_rms / math.sqrt(2)
    values = values + noise
    real = quantize(values.real)
    imag = quantize(values.imag)

    stream = []
    for n in range(2):
        for i, tone in enumerate(tones):
            data = pack_tone_data((real[0, n, i], imag[0, n, i]), (real[1, n, i], imag[1, n, i]))
            stream.append((pack_tag(int(tone), n, int(tone == 244)), data))
    return stream


def true_ramp(user_channel):
    """Ramp in 2*pi/65536 per tone for the channel's power-weighted mean delay"""
    return -user_channel.mean_delay_ns() * 1e-9 * TONE_SPACING_HZ * 65536.0


def estimate_errors(ramp, cfo, user_channel):
    """Timing error (ns) and CFO error (rad) of a ramp and CFO phase"""
    ramp_error = signed16(ramp) - true_ramp(user_channel)
    ramp_error = (ramp_error + 32768.0) % 65536.0 - 32768.0
    timing_ns = -ramp_error / 65536.0 / TONE_SPACING_HZ * 1e9
    cfo_error = signed16(cfo) * 2 * math.pi / 65536.0 - user_channel.cfo_rad
    cfo_error = (cfo_error + math.pi) % (2 * math.pi) - math.pi
    return timing_ns, cfo_error


def full_allocation(size_code, pcode=2):
    """Every RU of one size, packed from word 0"""
    words = RU_TONES[size_code] // 2
    return [encode_alloc(size_code, index, pcode, index * words) for index in range(len(RU_LOW[size_code]))]
