import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tables import LNE, LNF, LOGISTIC, LOGIT, SEED, TANH  # noqa: E402

TONES = 896
PASSES = 4
VAR_MAX = (1 << 24) - 1
CTRL_RESET = 0xFF000041
VAR_BG_INIT_RESET = 0x000400
VX_RESET = 0x010000
T01_RESET = 8
T11_RESET = 128
PRIOR_RESET = 8


def clamp(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# RECIPROCAL
def recip(v):
    """Return (y, e, m) with 1 / v close to y 2^-(16 + e), m the normalized mantissa."""
    assert 0 < v <= VAR_MAX, v
    e = v.bit_length() - 1
    lz = 23 - e
    m = (v << lz) >> 8
    assert 32768 <= m <= 65535
    i = (m >> 7) - 256
    y0 = SEED[i]
    d = 131072 - ((m * y0) >> 15)
    assert 0 <= d < (1 << 17)
    y = min((y0 * d) >> 16, 65535)
    return y, e, m


# PREFETCH TERMS
@dataclass(frozen=True)
class Terms:
    rho: int
    a: int
    bm: int
    be: int
    vb: int
    q: int
    pi: int


def prefetch(vb, q, vx, t01, t11):
    assert 0 <= q <= 255 and 1 <= t01 <= 255 and 1 <= t11 <= 255
    pi = clamp((q * t11 + (256 - q) * t01 + 128) >> 8, 1, 255)

    yb, eb, _ = recip(vb)
    rho = clamp((vx * yb) >> (12 + eb), 128, 65535)

    yr, er, mr = recip(rho + 16)
    assert 7 <= er <= 16
    f = 65536 - (yr >> (er - 4))
    assert 0 <= f < 65536
    bm = (yb * f) >> 16
    assert 0 <= bm < 65536

    a = LOGIT[pi] - LNE[er] - LNF[(mr >> 9) & 63]
    assert -233 <= a <= 56
    return Terms(rho=rho, a=a, bm=bm, be=eb, vb=vb, q=q, pi=pi)


# SOFT REGENERATOR
def soft_mean(t0, t1, t2, t3, t4):
    n2 = 512 - ((t3 * (256 - t4)) >> 7)
    n1 = 1024 - ((t2 * n2) >> 7)
    n0 = 2048 - ((t1 * n1) >> 7)
    x = (t0 * n0) >> 7
    assert -3915 <= x <= 3915
    return x


# DATAPATH
def posterior(terms, i_sample, q_sample, gain, ap):
    """Return (p, r) of one tone."""
    t = [TANH[value] for value in ap]
    x_i = soft_mean(*t[0:5])
    x_q = soft_mean(*t[5:10])
    e_i = i_sample - ((x_i + 2) >> 2)
    e_q = q_sample - ((x_q + 2) >> 2)
    assert -3027 <= e_i <= 3026 and -3027 <= e_q <= 3026

    pw = e_i * e_i + e_q * e_q
    assert pw < (1 << 25)
    r = min((pw * gain) >> 6, VAR_MAX)

    rb = min((r * terms.bm) >> (12 + terms.be), 1023)
    level = clamp(terms.a + rb, -128, 127)
    p = LOGISTIC[level]
    return p, r


def rescale(terms, p, ch, llr_negate):
    v = 4096 + p * terms.rho
    assert v <= VAR_MAX
    y, e, _ = recip(v)
    s = y >> (e - 12)
    assert 0 <= s <= 65535

    out = []
    for llr in ch:
        assert -32 <= llr <= 31
        o = rnd(llr * s, 16)
        assert -32 <= o <= 31
        if llr_negate:
            o = -o
        out.append(clamp(o, -32, 31))
    return out, s


# WORD PACKING
def pack_eq(i_sample, q_sample, gain):
    return ((gain & 0xFF) << 24) | ((q_sample & 0xFFF) << 12) | (i_sample & 0xFFF)


def unpack_eq(word):
    return signed(word, 12), signed(word >> 12, 12), (word >> 24) & 0xFF


def pack_dec_in(ch, ap):
    word = 0
    for k in range(10):
        word |= (ch[k] & 0x3F) << (6 * k)
        word |= (ap[k] & 0xFF) << (60 + 8 * k)
    return word


def unpack_dec_in(word):
    ch = [signed(word >> (6 * k), 6) for k in range(10)]
    ap = [signed(word >> (60 + 8 * k), 8) for k in range(10)]
    return ch, ap


def pack_dec_out(out, p):
    word = (p >> 4) << 60
    for k in range(10):
        word |= (out[k] & 0x3F) << (6 * k)
    return word


def pack_memory(byte, value24):
    return (byte << 24) | value24


# BLOCK
@dataclass
class Group:
    vx: int = VX_RESET
    t01: int = T01_RESET
    t11: int = T11_RESET
    prior: int = PRIOR_RESET


class IneModel:
    def __init__(self, num_groups=28):
        assert 16 <= num_groups <= 32
        self.num_groups = num_groups
        self.group_size = -(-TONES // num_groups)
        self.group_of = [n // self.group_size for n in range(TONES)]
        self.group_tones = [self.group_of.count(g) for g in range(num_groups)]
        assert all(count > 0 for count in self.group_tones)

        self.ctrl = CTRL_RESET
        self.var_bg_init = VAR_BG_INIT_RESET
        self.reset()

    # resets and registers
    def reset(self):
        """rst_n followed by the parameter initialisation."""
        self.groups = [Group() for _ in range(self.num_groups)]
        self.params = [(0, self.var_bg_init) for _ in range(TONES)]
        self.resid = [None] * TONES
        self.symbols = 0

    def axi_reset(self):
        self.ctrl = CTRL_RESET
        self.var_bg_init = VAR_BG_INIT_RESET

    @property
    def llr_negate(self):
        return (self.ctrl >> 1) & 1

    @property
    def mu_shift(self):
        return (self.ctrl >> 4) & 0xF

    def write(self, offset, data):
        data &= 0xFFFFFFFF
        if offset == 0x0000:
            self.ctrl = (0xFF << 24) | (data & 0xF3)
        elif offset == 0x0010:
            self.var_bg_init = clamp(data & VAR_MAX, 16, VAR_MAX)
        elif 0x0100 <= offset < 0x0100 + 8 * self.num_groups:
            group = self.groups[(offset - 0x0100) >> 3]
            if offset & 4:
                group.t01 = clamp(data & 0xFF, 1, 255)
                group.t11 = clamp((data >> 8) & 0xFF, 1, 255)
            else:
                group.vx = clamp(data & VAR_MAX, 16, VAR_MAX)
        else:
            raise ValueError(f"no register at offset 0x{offset:04x}")

    def read(self, offset):
        if offset == 0x0000:
            return self.ctrl
        if offset == 0x0010:
            return self.var_bg_init
        if offset == 0x0014:
            return (self.group_size << 8) | self.num_groups
        if 0x0100 <= offset < 0x0100 + 8 * self.num_groups:
            group = self.groups[(offset - 0x0100) >> 3]
            if offset & 4:
                return (group.prior << 16) | (group.t11 << 8) | group.t01
            return group.vx
        raise ValueError(f"no register at offset 0x{offset:04x}")

    # one symbol
    def prefetch_terms(self):
        terms = []
        for n in range(TONES):
            q, vb = self.params[n]
            group = self.groups[self.group_of[n]]
            terms.append(prefetch(vb, q, group.vx, group.t01, group.t11))
        return terms

    def run_symbol(self, samples, passes):
        """samples: 896 (I, Q, g); passes: 4 lists of 896 (ch, ap). Returns 4 x 896 (out, p)."""
        assert len(samples) == TONES and len(passes) == PASSES
        terms = self.prefetch_terms()
        llr_negate = self.llr_negate
        outputs = []

        for pass_index, tones in enumerate(passes):
            assert len(tones) == TONES
            final = pass_index == PASSES - 1
            if final:
                sums = [[0, 0, 0, 0, 0] for _ in range(self.num_groups)]
                new_params = [None] * TONES

            for n, (ch, ap) in enumerate(tones):
                i_sample, q_sample, gain = samples[n]
                term = terms[n]
                p, r = posterior(term, i_sample, q_sample, gain, ap)
                out, _ = rescale(term, p, ch, llr_negate)
                outputs.append((out, p))
                self.resid[n] = (p, r)

                if final:
                    vb = term.vb
                    d = r - vb
                    vb_new = clamp(vb + (((256 - p) * d) >> (8 + self.mu_shift)), 16, VAR_MAX)
                    new_params[n] = (p, vb_new)
                    acc = sums[self.group_of[n]]
                    acc[0] += p
                    acc[1] += (p * d) >> 8
                    acc[2] += term.q
                    acc[3] += (term.q * p) >> 8
                    acc[4] += ((256 - term.q) * p) >> 8

        self.params = new_params
        self.update_groups(sums)
        self.symbols += 1
        return outputs

    def update_groups(self, sums):
        for g, (sp, sx, n1, n11, n01) in enumerate(sums):
            group = self.groups[g]
            count = self.group_tones[g]
            n0 = 256 * count - n1
            assert 0 <= sp < (1 << 16) and -(1 << 30) <= sx < (1 << 30)
            assert 0 <= n11 <= n1 and 0 <= n01 <= n0

            if sp >= 256:
                y, e, _ = recip(sp)
                group.vx = clamp((min(max(sx, 0), (1 << 30) - 1) * y) >> (8 + e), 16, VAR_MAX)
            if n1 >= 256:
                y, e, _ = recip(n1)
                group.t11 = clamp((n11 * y) >> (8 + e), 1, 255)
            if n0 >= 256:
                y, e, _ = recip(n0)
                group.t01 = clamp((n01 * y) >> (8 + e), 1, 255)
            y, e, _ = recip(count)
            group.prior = clamp((sp * y) >> (16 + e), 1, 255)

    # memory words
    def resid_words(self):
        return [pack_memory(p, r) for p, r in self.resid]

    def param_words(self):
        return [pack_memory(q, vb) for q, vb in self.params]

    def group_words(self):
        return [self.read(0x0100 + 4 * k) for k in range(2 * self.num_groups)]
