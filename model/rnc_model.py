import math

import numpy as np

NUM_REFS = 6
NUM_MICS = 4
NUM_SPEAKERS = 4
NUM_TAPS = 128
NUM_BINS = 64
BLOCK = 256
HOP = 64
FIRST_HOP_END = 255
MUTE_REACH = 2 * HOP
BLOCK_CODE = 0x524E43
REVISION = 0x02

REG_ID = 0x000
REG_CTRL = 0x004
REG_STEP = 0x008
REG_LEAK = 0x00C
REG_CMD = 0x01C


# OPERATORS

def rnd(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def sat(v, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.minimum(np.maximum(v, low), high)


def twiddle_table():
    re = [math.floor(32767 * math.cos(math.pi * k / 128) + 0.5) for k in range(128)]
    im = [math.floor(-32767 * math.sin(math.pi * k / 128) + 0.5) for k in range(128)]
    return np.array(re, dtype=np.int64), np.array(im, dtype=np.int64)


W_RE, W_IM = twiddle_table()


def cmul(a_re, a_im, w_re, w_im):
    pr = a_re * w_re - a_im * w_im
    pi = a_re * w_im + a_im * w_re
    return sat(rnd(pr, 15), 16), sat(rnd(pi, 15), 16)


# COMPLEX WORDS

def pack_words(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    re = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    im = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return re, im


# FFT128

def halve(v):
    return sat(rnd(v, 1), 16)


BIT_REVERSE = np.array([int(format(i, "07b")[::-1], 2) for i in range(128)])


def fft128(z_re, z_im, inverse=False):
    v_re = np.array(z_re, dtype=np.int64)[..., BIT_REVERSE]
    v_im = np.array(z_im, dtype=np.int64)[..., BIT_REVERSE]

    for s in range(1, 8):
        h = 1 << (s - 1)
        top = np.array([g * 2 * h + q for g in range(64 // h) for q in range(h)])
        bottom = top + h
        index = 2 * (top % h) * 64 // h
        w_re = W_RE[index]
        w_im = -W_IM[index] if inverse else W_IM[index]

        a_re, a_im = v_re[..., top], v_im[..., top]
        t_re, t_im = cmul(v_re[..., bottom], v_im[..., bottom], w_re, w_im)
        if inverse:
            v_re[..., top], v_im[..., top] = sat(a_re + t_re, 16), sat(a_im + t_im, 16)
            v_re[..., bottom], v_im[..., bottom] = sat(a_re - t_re, 16), sat(a_im - t_im, 16)
        else:
            # Saturate after halving: a = 32767 with t = -32768 rounds to 32768, which
            # full-scale square waves reach from stage 3 on
            v_re[..., top], v_im[..., top] = halve(a_re + t_re), halve(a_im + t_im)
            v_re[..., bottom], v_im[..., bottom] = halve(a_re - t_re), halve(a_im - t_im)

    return v_re, v_im


# FORWARD TRANSFORM

def pack_samples(x):
    x = np.asarray(x, dtype=np.int64)
    return x[..., 0::2], x[..., 1::2]


def split(z_re, z_im):
    k = np.arange(NUM_BINS)
    mirror = (128 - k) % 128
    a_re, a_im = z_re[..., k], z_im[..., k]
    b_re, b_im = z_re[..., mirror], -z_im[..., mirror]

    p_re, p_im = rnd(a_re + b_re, 1), rnd(a_im + b_im, 1)
    q_re, q_im = sat(rnd(a_re - b_re, 1), 16), sat(rnd(a_im - b_im, 1), 16)
    c_re, c_im = cmul(q_re, q_im, W_IM[k], -W_RE[k])
    return sat(rnd(p_re + c_re, 1), 16), sat(rnd(p_im + c_im, 1), 16)


def forward_transform(x):
    return split(*fft128(*pack_samples(x)))


# GRADIENT SPECTRA

def gradient_spectra(x_re, x_im, s_re, s_im, e_re, e_im, gshift=13):
    """G for one speaker: X is (refs, bins), S and E are (mics, bins)."""
    acc_re = np.zeros(np.shape(x_re), dtype=np.int64)
    acc_im = np.zeros(np.shape(x_re), dtype=np.int64)
    for m in range(NUM_MICS):
        y_re, y_im = cmul(x_re, x_im, s_re[m], s_im[m])
        acc_re += y_re * e_re[m] + y_im * e_im[m]
        acc_im += y_re * e_im[m] - y_im * e_re[m]
    return sat(rnd(acc_re, gshift), 16), sat(rnd(acc_im, gshift), 16)


# GRADIENT CONSTRAINT

def constrain(g_re, g_im):
    """Spectrum Z[0..127] that the inverse FFT128 takes, in natural order."""
    shape = np.shape(g_re)[:-1] + (128,)
    a_re = np.zeros(shape, dtype=np.int64)
    a_im = np.zeros(shape, dtype=np.int64)
    b_re = np.zeros(shape, dtype=np.int64)
    b_im = np.zeros(shape, dtype=np.int64)

    a_re[..., 0:64] = g_re
    a_im[..., 1:64] = g_im[..., 1:64]
    b_re[..., 65:128] = g_re[..., 63:0:-1]
    b_im[..., 65:128] = -g_im[..., 63:0:-1]

    j = np.arange(128)
    d_re, d_im = sat(a_re - b_re, 16), sat(a_im - b_im, 16)
    c_re, c_im = cmul(d_re, d_im, W_IM[j], W_RE[j])
    return sat(a_re + b_re + c_re, 16), sat(a_im + b_im + c_im, 16)


def inverse_transform(g_re, g_im):
    """Gradient taps g[0..127] from the 64 kept bins."""
    v_re, v_im = fft128(*constrain(g_re, g_im), inverse=True)
    taps = np.empty(np.shape(v_re)[:-1] + (NUM_TAPS,), dtype=np.int64)
    taps[..., 0::2] = v_re[..., 0:64]
    taps[..., 1::2] = v_im[..., 0:64]
    return taps


# UPDATE

def deltas(g, mu):
    return sat(rnd(np.asarray(g, dtype=np.int64) * mu, 15), 16)


def commit(w, d, leak, dshift, hold=False):
    w = np.asarray(w, dtype=np.int64)
    if hold:
        return w.copy()
    leakage = w >> leak if leak else 0
    return sat(w - leakage - (np.asarray(d, dtype=np.int64) << dshift), 32)


def mute_bits(value):
    """CTRL.SPK_MUTE as one flag a loudspeaker."""
    return np.array([(value >> (4 + k)) & 1 for k in range(NUM_SPEAKERS)], dtype=bool)


def held_by_mute(hop_end, last_muted):
    """Loudspeakers that a muted frame holds in the commit of the hop ending at hop_end.

    last_muted[k] is the latest muted frame of k before hop_end, or None. A muted
    drive reaches the error block of the hops ending at frames j+1 to j+128.
    """
    return np.array([j is not None and hop_end - MUTE_REACH <= j < hop_end for j in last_muted],
                    dtype=bool)


# OUTPUT FILTER

def output_filter(w, recent):
    """Drives of one frame: w is (refs, speakers, taps), recent[r, t] is x_r(n-t).

    Every product is below 2**46 in magnitude and there are 768 of them, so
    the sum stays below 2**56 and int64 holds it exactly.
    """
    acc = (w * recent[:, None, :]).sum(axis=(0, 2))
    return sat(rnd(acc, 22), 24)


# MEMORY LAYOUT

def weights_from_words(words):
    """Bank r word 4t + k holds w_rk[t]."""
    words = np.asarray(words, dtype=np.int64).reshape(NUM_REFS, NUM_TAPS, NUM_SPEAKERS)
    signed = ((words & 0xFFFFFFFF) ^ 0x80000000) - 0x80000000
    return signed.transpose(0, 2, 1).copy()


def weights_to_words(w):
    return (np.asarray(w, dtype=np.int64).transpose(0, 2, 1) & 0xFFFFFFFF).reshape(-1)


def paths_from_words(words):
    """u_sec0 then u_sec1, word (k mod 2)*256 + m*64 + f; returns (speakers, mics, bins)."""
    return unpack_words(np.asarray(words).reshape(NUM_SPEAKERS, NUM_MICS, NUM_BINS))


def paths_to_words(s_re, s_im):
    return pack_words(s_re, s_im).reshape(-1)


# BLOCK

class RncBlock:
    def __init__(self, sec_words, wgt_words, revision=REVISION):
        self.s_re, self.s_im = paths_from_words(sec_words)
        self.w = weights_from_words(wgt_words)
        self.filter_en = 0
        self.adapt_en = 0
        self.mu = 0
        self.dshift = 0
        self.gshift = 0
        self.leak = 0
        self.mute = np.zeros(NUM_SPEAKERS, dtype=bool)
        self.revision = revision
        self.last_muted = [None] * NUM_SPEAKERS
        self.w_old = self.w.copy()
        self.frame_count = 0
        self.refs = np.zeros((NUM_REFS, BLOCK), dtype=np.int64)
        self.errs = np.zeros((NUM_MICS, HOP), dtype=np.int64)

    def read(self, offset):
        if offset == REG_ID:
            return (BLOCK_CODE << 8) | self.revision
        raise ValueError(f"no model for reading register 0x{offset:03x}")

    def hold(self, hop_end):
        """Loudspeakers that the commit of the hop ending at hop_end keeps as they are.

        Release 1.2 and earlier hold only what SPK_MUTE mutes at the commit.
        """
        if self.revision < 2:
            return self.mute.copy()
        return self.mute | held_by_mute(hop_end, self.last_muted)

    def write(self, offset, value):
        if offset == REG_CTRL:
            self.filter_en = value & 1
            self.adapt_en = (value >> 1) & 1
            self.mute = mute_bits(value)
        elif offset == REG_STEP:
            self.mu = value & 0x7FFF
            self.dshift = (value >> 16) & 0xF
            self.gshift = (value >> 24) & 0xF
        elif offset == REG_LEAK:
            self.leak = value & 0x1F
        elif offset == REG_CMD:
            if value & 1:
                self.w[:] = 0
                self.w_old[:] = 0
        else:
            raise ValueError(f"no model for register 0x{offset:03x}")

    def frame(self, refs, errs):
        """Accept one frame and return its four drives.

        drives_old keeps the drives that the weights from before the most
        recent hop give, which a frame shows while that hop's commit is due.
        """
        n = self.frame_count
        self.frame_count += 1

        self.refs = np.roll(self.refs, -1, axis=1)
        self.refs[:, -1] = refs
        self.errs = np.roll(self.errs, -1, axis=1)
        self.errs[:, -1] = errs

        if self.filter_en:
            newest_first = self.refs[:, ::-1][:, :NUM_TAPS]
            drives = output_filter(self.w, newest_first)
            drives_old = output_filter(self.w_old, newest_first)
        else:
            drives = np.zeros(NUM_SPEAKERS, dtype=np.int64)
            drives_old = drives
        drives = np.where(self.mute, 0, drives)
        drives_old = np.where(self.mute, 0, drives_old)

        if self.adapt_en and n % HOP == HOP - 1 and n >= FIRST_HOP_END:
            self.w_old = self.w.copy()
            self.hop(self.hold(n))

        # Frame n counts for later hops only
        for k in np.flatnonzero(self.mute):
            self.last_muted[k] = n
        self.drives_old = drives_old
        return drives

    def hop(self, hold):
        x_re, x_im = forward_transform(self.refs)
        error_block = np.zeros((NUM_MICS, BLOCK), dtype=np.int64)
        error_block[:, BLOCK - HOP:] = self.errs
        e_re, e_im = forward_transform(error_block)

        # Deltas of a held loudspeaker are still formed, then dropped at the commit
        for k in range(NUM_SPEAKERS):
            g_re, g_im = gradient_spectra(x_re, x_im, self.s_re[k], self.s_im[k], e_re, e_im,
                                          self.gshift)
            d = deltas(inverse_transform(g_re, g_im), self.mu)
            self.w[:, k, :] = commit(self.w[:, k, :], d, self.leak, self.dshift, hold[k])


# SCENARIO

def setup_writes(settings):
    step = settings["mu"] | (settings["dshift"] << 16) | (settings["gshift"] << 24)
    ctrl = settings["filter_en"] | (settings["adapt_en"] << 1)
    return [(REG_STEP, step), (REG_LEAK, settings["leak"]), (REG_CTRL, ctrl)]


def run_scenario(settings, sec_words, wgt_words, frames, events=(), with_old=False, revision=REVISION):
    """Drives (frames, speakers) and final weight words for one test case.

    frames[n] holds ref0..5 then err0..3, and events are (j, offset, value)
    register writes made just before frame j.
    """
    block = RncBlock(sec_words, wgt_words, revision)
    for offset, value in setup_writes(settings):
        block.write(offset, value)

    drives = np.zeros((len(frames), NUM_SPEAKERS), dtype=np.int64)
    drives_old = np.zeros((len(frames), NUM_SPEAKERS), dtype=np.int64)
    for n, samples in enumerate(frames):
        for j, offset, value in events:
            if j == n:
                block.write(offset, value)
        drives[n] = block.frame(samples[:NUM_REFS], samples[NUM_REFS:])
        drives_old[n] = block.drives_old
    if with_old:
        return drives, drives_old, weights_to_words(block.w)
    return drives, weights_to_words(block.w)
