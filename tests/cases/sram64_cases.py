#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

NUM_GROUPS = 16
TONES = 896
PASSES = 4
TRANSFERS = TONES * PASSES
WINDOW = 0x8000
SAMPLE_A0 = 0
RESID0 = 4
PARAM0 = 6

# Triggers of the bench's window actions
PAUSE = 1
SAMPLE = 2
PREFETCH = 3
STOP = 4
AFTER = 5

# Decoder pauses of the m3 case: (pass, last tone taken before the pause, kind).
# The prefetch then stops 16 tones ahead, after the even tone n + 16 has read
# its pair's word, and the odd tone n + 17 waits for its held half.
M3_PAUSES = [(2, 100, "param"), (3, 400, "sample"), (4, 700, "param")]
PREFETCH_AHEAD = 16

# The full-rate case of m3: a write to tone 301's parameter word aimed at the
# prefetch read of tone 300 in pass 1.
M3_FULL_RATE_TONE = 300

# The m8 case, in symbol 0: a read and a write of even samples in the cycle
# after their transfer, a residual in a dec_out_ready stop in pass 2, and a
# residual and a write-back in a decoder pause in pass 4. When dec_out_ready
# falls after an output, the write-back stops nine tones further on, which
# the shadow's counts confirm.
M8_SAMPLE_READ = 200
M8_SAMPLE_WRITE = 400
M8_STOP_OUTPUT = 301
M8_STOP_TONE = 310
M8_PAUSE_TONE = 600

# The overlap case: pairs of window requests in two symbols of the workload
# stream, the second request of each offered while the first waits for its
# reply: (symbol, pass, trigger, stream tone, kind, read or write). Each first
# request goes to a half whose macro the derivative and the low-power
# revision keep busy on different cycles. In passes 2 and 3 a write goes to
# the odd half of a parameter word, rewriting its own value, or to the even
# half of a residual word, which the stream rewrites later in the pass, of a
# tone far ahead of the stream. A write lands one cycle apart, so its reply
# comes one axi_clk cycle apart. In the final passes a read goes to tone
# 895's parameter word, whose write-back comes after the prefetch ends.
# Offered well into the pass, it waits in both designs, and the derivative's
# macro is free two cycles earlier. Offered in the cycle in which the
# write-back of tone 0 arrives, it finds the revision's odd macro free and the
# derivative's macro busy to the end of the prefetch.
OVERLAP = 1 << 21
CONFIG = 0x0014
IRQ_STATUS = 0x0008
WRITE_BACK_LAG = 24
OVERLAP_PAIRS = [
    (0, 2, AFTER, 280, "param", "write"), (0, 2, AFTER, 340, "resid", "write"),
    (0, 3, AFTER, 281, "param", "write"), (0, 3, AFTER, 341, "resid", "write"),
    (0, 4, AFTER, 100, "last param", "read"),
    (1, 4, PREFETCH, WRITE_BACK_LAG, "last param", "read"),
]
OVERLAP_AHEAD = 500

# The late read: a read of tone 401's parameter word alone, offered where
# the second read pair of overlap starts. The revision answers at once with
# the word before this symbol's write-back. The derivative answers after
# the prefetch, when the write-back of tone 401 has rewritten the word.
LATE_READ = (1, 4, PREFETCH, WRITE_BACK_LAG, 401)

# Two more reads that each design serves on another cycle, with the word
# written in between. A read of tone 437's residual word queued behind the
# late read: the revision serves it a few cycles after the first, before
# the final pass writes the word, and the derivative after the prefetch,
# when the word holds the final pass's residual. A read of an odd tone's
# sample half offered at a one-cycle equalizer gap inside its pair: the
# derivative's macro takes the even sample alone in the gap and the odd one
# in the next cycle, so it serves the read after the new sample, where the
# revision's odd macro is free in the gap and gives the sample of two
# symbols before.
GAP = 6
IDLE = 7
LATE_RESID_TONE = 437
LATE_SAMPLE = (2, 501)
# An idle cycle before an even sample earlier in the symbol, between two
# pairs, puts the gap on a clk cycle in which a window request can arrive.
LATE_SAMPLE_SHIFT = 100

# Window writes that each design grants on another cycle, with the
# datapath's write of the word in between. early_write writes bytes 0 and 1
# of sample 600's half in symbol 0, offered in the cycle in which the pair
# 598 and 599 is written. The revision's even macro is free there, so the
# sample overwrites the bytes a cycle later, while the derivative merges them
# into the arriving sample, which keeps them. An idle cycle before sample
# 100 puts that cycle where a request can arrive. late_write writes tone
# 401's parameter word in symbol 0's final pass, offered where the late read
# is. The revision takes it at once and tone 401's write-back overwrites it,
# while the derivative takes it after the prefetch, after the write-back,
# so symbol 1 uses it. A read of each word follows. Both cases expect the
# derivative's outcome.
EARLY_WRITE = (0, 600, 0x0000_5A5A, 0b0011)
EARLY_WRITE_SHIFT = 100
LATE_WRITE = (0, 401)
LATE_WRITE_READ = 10


def read_hex(path):
    return [int(word, 16) for word in path.read_text().split()]


def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def window_offset(macro, word):
    return WINDOW | (macro << 11) | (word << 2)


def action(trigger, index, offset, data=0, expected=0, strobe=0xF, read=False):
    return [(trigger << 28) | index, offset | (strobe << 16) | (int(read) << 20), data, expected]


def merge(old, data, strobe):
    mask = sum(0xFF << (8 * k) for k in range(4) if strobe >> k & 1)
    return (old & ~mask & 0xFFFFFFFF) | (data & mask)


class Replay:
    """The model run on a case's streams, with window writes that reach the datapath from a given pass on."""

    def __init__(self, model_module, config):
        self.m = model_module
        self.model = model_module.IneModel(NUM_GROUPS)
        self.model.write(0x0000, config[0])
        self.model.write(0x0010, config[1])
        self.model.reset()
        for k in range(config[3]):
            self.model.write(config[4 + 2 * k], config[5 + 2 * k])

    def run_symbol(self, samples, passes, changes):
        """changes: pass index -> list of (kind, tone, word) visible from that pass on."""
        m = self.m
        model = self.model
        samples = list(samples)
        terms = model.prefetch_terms()
        outputs = []
        self.pass_resid = []
        for pass_index, tones in enumerate(passes):
            for kind, tone, word in changes.get(pass_index, []):
                if kind == "sample":
                    samples[tone] = m.unpack_eq(word)
                else:
                    group = model.groups[model.group_of[tone]]
                    terms[tone] = m.prefetch(word & m.VAR_MAX, word >> 24, group.vx, group.t01, group.t11)
            final = pass_index == PASSES - 1
            if final:
                sums = [[0, 0, 0, 0, 0] for _ in range(model.num_groups)]
                new_params = [None] * TONES
            for n, (ch, ap) in enumerate(tones):
                i_sample, q_sample, gain = samples[n]
                term = terms[n]
                p, r = m.posterior(term, i_sample, q_sample, gain, ap)
                out, _ = m.rescale(term, p, ch, model.llr_negate)
                outputs.append(m.pack_dec_out(out, p))
                model.resid[n] = (p, r)
                if final:
                    d = r - term.vb
                    vb_new = m.clamp(term.vb + (((256 - p) * d) >> (8 + model.mu_shift)), 16, m.VAR_MAX)
                    new_params[n] = (p, vb_new)
                    acc = sums[model.group_of[n]]
                    acc[0] += p
                    acc[1] += (p * d) >> 8
                    acc[2] += term.q
                    acc[3] += (term.q * p) >> 8
                    acc[4] += ((256 - term.q) * p) >> 8
            self.pass_resid.append(list(model.resid))
        model.params = new_params
        model.update_groups(sums)
        model.symbols += 1
        return outputs


def build_case(model_module, source, symbols, changes_of_symbol, after_symbol=None):
    """changes_of_symbol(symbol, model) gives run_symbol's changes, and
    after_symbol(symbol, replay) sees the model after each symbol."""
    config = read_hex(source / "config.hex")
    eq_words = read_hex(source / "eq.hex")
    in_words = read_hex(source / "dec_in.hex")
    assert symbols <= config[2]
    replay = Replay(model_module, config)
    out_words = []
    for symbol in range(symbols):
        samples = [model_module.unpack_eq(w) for w in eq_words[symbol * TONES:(symbol + 1) * TONES]]
        base = symbol * TRANSFERS
        passes = [[model_module.unpack_dec_in(w) for w in in_words[base + k * TONES:base + (k + 1) * TONES]]
                  for k in range(PASSES)]
        out_words += replay.run_symbol(samples, passes, changes_of_symbol(symbol, replay.model))
        if after_symbol:
            after_symbol(symbol, replay)
    files = {
        "config.hex": hex_lines([config[0], config[1], symbols] + config[3:4 + 2 * config[3]], 8),
        "eq.hex": hex_lines(eq_words[:symbols * TONES], 8),
        "dec_in.hex": hex_lines(in_words[:symbols * TRANSFERS], 35),
        "dec_out.hex": hex_lines(out_words, 16),
        "groups.hex": hex_lines(replay.model.group_words(), 8),
        "resid.hex": hex_lines(replay.model.resid_words(), 8),
        "params.hex": hex_lines(replay.model.param_words(), 8),
    }
    return files, out_words


def write_case(folder, files):
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (folder / name).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=Path, required=True, help="folder of ine_model.py")
    parser.add_argument("--cases", type=Path, required=True, help="the model's cases")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    sys.path.insert(0, str(args.model.resolve()))
    import ine_model

    # M-1: three symbols of the workload stream, M-11: four
    workload = args.cases / "workload"
    files, out_words = build_case(ine_model, workload, 4, lambda symbol, model: {})
    if out_words != read_hex(workload / "dec_out.hex")[:len(out_words)]:
        print("the replay of the workload stream differs from its case")
        return 1
    write_case(args.out / "m11", files)
    print(f"wrote {args.out / 'm11'}: 4 symbols of the workload case")
    files, out_words = build_case(ine_model, workload, 3, lambda symbol, model: {})
    write_case(args.out / "m1", files)
    print(f"wrote {args.out / 'm1'}: 3 symbols of the workload case")

    # M-3: the short case with a window write in each pause. The odd tone
    # keeps its held half for the pass of the pause, and takes the written
    # word from its next read on. A final-pass write is overwritten by the
    # tone's own write-back, so it changes nothing.
    short = args.cases / "short"
    params = [(0, int(read_hex(short / "config.hex")[1]))] * TONES
    eq_words = read_hex(short / "eq.hex")
    actions = []
    changes = {}
    for pass_number, tone_before, kind in M3_PAUSES:
        tone = tone_before + PREFETCH_AHEAD + 1
        assert tone % 2 == 1
        if kind == "param":
            q, vb = params[tone]
            word = (q << 24) | max(16, vb // 8)
            offset = window_offset(PARAM0 + 1, tone // 2)
        else:
            i_sample, q_sample, gain = ine_model.unpack_eq(eq_words[tone])
            word = ine_model.pack_eq(-q_sample, i_sample, min(255, gain + 40))
            offset = window_offset(SAMPLE_A0 + 1, tone // 2)
        actions.append(action(PAUSE, (pass_number - 1) * TONES + tone_before, offset, word))
        if pass_number < PASSES:
            changes.setdefault(pass_number, []).append((kind, tone, word))
        print(f"m3: pause after pass {pass_number} tone {tone_before}, {kind} word of tone {tone} "
              f"(offset {offset:04x}) written as {word:08x}")

    # M-10: at full rate in pass 1 the write lands after the pair's read, so
    # the odd tone takes it from pass 2 on.
    tone = M3_FULL_RATE_TONE + 1
    q, vb = params[tone]
    word = (q << 24) | (3 * vb)
    offset = window_offset(PARAM0 + 1, tone // 2)
    actions.insert(0, action(PREFETCH, M3_FULL_RATE_TONE, offset, word))
    changes.setdefault(1, []).append(("param", tone, word))
    print(f"m3: at full rate in pass 1, parameter word of tone {tone} (offset {offset:04x}) written as {word:08x} "
          f"at the prefetch read of tone {M3_FULL_RATE_TONE}")

    files, out_words = build_case(ine_model, short, 1, lambda symbol, model: changes)
    files["window.hex"] = hex_lines([len(actions)] + sum(actions, []), 8)
    write_case(args.out / "m3", files)
    plain = read_hex(short / "dec_out.hex")
    moved = [index for index, (a, b) in enumerate(zip(out_words, plain)) if a != b]
    where = ", ".join(f"pass {index // TONES + 1} tone {index % TONES}" for index in moved)
    print(f"wrote {args.out / 'm3'}: {len(moved)} outputs differ from the short case ({where or 'none'})")

    # M-8 and M-9: window accesses to even halves that wait for their odd
    # partner, in two symbols of the workload stream. Each merge or read
    # gives the low-power revision's outcome, in which the even tone was
    # written first and the window access came after it.
    workload_eq = read_hex(workload / "eq.hex")
    sample_data = 0x5AC3_3CA5
    sample_word = merge(workload_eq[M8_SAMPLE_WRITE], sample_data, 0b0110)
    stop_tone = M8_STOP_TONE
    stop_data = 0xA5A5_1357
    pause_param_data = 0xC3C3_2345
    pause_resid_data = 0x7600_BEEF
    recorded = {}

    def m8_changes(symbol, model):
        if symbol == 0:
            return {0: [("sample", M8_SAMPLE_WRITE, sample_word)]}
        return {}

    def m8_after(symbol, replay):
        if symbol != 0:
            return
        model = replay.model
        recorded["stop_resid"] = ine_model.pack_memory(*replay.pass_resid[1][stop_tone])
        recorded["pause_resid"] = ine_model.pack_memory(*replay.pass_resid[3][M8_PAUSE_TONE])
        recorded["pause_param"] = ine_model.pack_memory(*model.params[M8_PAUSE_TONE])
        merged = merge(recorded["pause_param"], pause_param_data, 0b0011)
        model.params[M8_PAUSE_TONE] = (merged >> 24, merged & ine_model.VAR_MAX)

    files, out_words = build_case(ine_model, workload, 2, m8_changes, m8_after)
    sample_offset = window_offset(SAMPLE_A0, M8_SAMPLE_WRITE // 2)
    stop_offset = window_offset(RESID0, stop_tone // 2)
    param_offset = window_offset(PARAM0, M8_PAUSE_TONE // 2)
    resid_offset = window_offset(RESID0, M8_PAUSE_TONE // 2)
    stop_merged = merge(recorded["stop_resid"], stop_data, 0b0011)
    param_merged = merge(recorded["pause_param"], pause_param_data, 0b0011)
    resid_merged = merge(recorded["pause_resid"], pause_resid_data, 0b1100)
    stop_index = TONES + M8_STOP_OUTPUT
    pause_index = 3 * TONES + M8_PAUSE_TONE
    actions = [
        action(SAMPLE, M8_SAMPLE_READ, window_offset(SAMPLE_A0, M8_SAMPLE_READ // 2),
               expected=workload_eq[M8_SAMPLE_READ], read=True),
        action(SAMPLE, M8_SAMPLE_WRITE, sample_offset, sample_data, strobe=0b0110),
        action(STOP, stop_index, stop_offset, expected=recorded["stop_resid"], read=True),
        action(STOP, stop_index, stop_offset, stop_data, strobe=0b0011),
        action(STOP, stop_index, stop_offset, expected=stop_merged, read=True),
        action(AFTER, stop_index + 60, stop_offset, expected=stop_merged, read=True),
        action(PAUSE, pause_index, param_offset, expected=recorded["pause_param"], read=True),
        action(PAUSE, pause_index, param_offset, pause_param_data, strobe=0b0011),
        action(PAUSE, pause_index, param_offset, expected=param_merged, read=True),
        action(PAUSE, pause_index, resid_offset, expected=recorded["pause_resid"], read=True),
        action(PAUSE, pause_index, resid_offset, pause_resid_data, strobe=0b1100),
        action(PAUSE, pause_index, resid_offset, expected=resid_merged, read=True),
        action(AFTER, pause_index + 60, param_offset, expected=param_merged, read=True),
        action(AFTER, pause_index + 60, resid_offset, expected=resid_merged, read=True),
    ]
    files["window.hex"] = hex_lines([len(actions)] + sum(actions, []), 8)
    write_case(args.out / "m8", files)
    plain = read_hex(workload / "dec_out.hex")
    moved = [index for index, (a, b) in enumerate(zip(out_words, plain)) if a != b]
    print(f"wrote {args.out / 'm8'}: {len(actions)} window accesses, {len(moved)} outputs differ from the workload case "
          f"(sample {M8_SAMPLE_WRITE} merged as {sample_word:08x}, parameter of tone {M8_PAUSE_TONE} as "
          f"{param_merged:08x})")

    # Overlapping window requests, which change no outcome of the stream.
    params_before = []
    replay_resid = []

    def overlap_changes(symbol, model):
        params_before.append(model.param_words())
        return {}

    def overlap_after(symbol, replay):
        replay_resid.append(replay.pass_resid)

    files, out_words = build_case(ine_model, workload, 2, overlap_changes, overlap_after)
    if out_words != read_hex(workload / "dec_out.hex")[:len(out_words)]:
        print("the replay of the workload stream differs from its case")
        return 1
    config_value = (((TONES + NUM_GROUPS - 1) // NUM_GROUPS) << 8) | NUM_GROUPS
    resid_data = 0x3C3C_A5A5
    actions = []
    for symbol, pass_number, trigger, tone_before, kind, direction in OVERLAP_PAIRS:
        index = symbol * TRANSFERS + (pass_number - 1) * TONES + tone_before
        if kind == "last param":
            tone = TONES - 1
            offset = window_offset(PARAM0 + 1, tone // 2)
        elif kind == "param":
            tone = (tone_before + OVERLAP_AHEAD) | 1
            offset = window_offset(PARAM0 + 1, tone // 2)
        else:
            tone = (tone_before + OVERLAP_AHEAD) & ~1
            offset = window_offset(RESID0, tone // 2)
        if direction == "read":
            actions.append(action(trigger, index, offset, expected=params_before[symbol][tone], read=True))
            actions.append(action(trigger, index, CONFIG | OVERLAP, expected=config_value, read=True))
        else:
            written = params_before[symbol][tone] if kind == "param" else resid_data
            actions.append(action(trigger, index, offset, written))
            actions.append(action(trigger, index, IRQ_STATUS | OVERLAP, 0))
        where = "at the prefetch read of" if trigger == PREFETCH else "after"
        print(f"overlap: symbol {symbol} pass {pass_number} {where} tone {tone_before}, {direction} of the {kind} word "
              f"of tone {tone} (offset {offset:04x}) overlapped by a register {direction}")
    files["window.hex"] = hex_lines([len(actions)] + sum(actions, []), 8)
    write_case(args.out / "overlap", files)
    print(f"wrote {args.out / 'overlap'}: {len(actions) // 2} pairs of overlapping window requests")

    # The late read expects the derivative's word, the one written back.
    symbol, pass_number, trigger, tone_before, tone = LATE_READ
    index = symbol * TRANSFERS + (pass_number - 1) * TONES + tone_before
    offset = window_offset(PARAM0 + tone % 2, tone // 2)
    written_back = int(files["params.hex"].split()[tone], 16)
    before = params_before[symbol][tone]
    if written_back == before:
        print(f"late_read: the write-back leaves tone {tone}'s parameter word at {before:08x}")
        return 1
    files["window.hex"] = hex_lines([1] + action(trigger, index, offset, expected=written_back, read=True), 8)
    write_case(args.out / "late_read", files)
    print(f"wrote {args.out / 'late_read'}: symbol {symbol} pass {pass_number} at the prefetch read of tone "
          f"{tone_before}, read of the parameter word of tone {tone} (offset {offset:04x}), expected {written_back:08x} "
          f"after its write-back, {before:08x} before it")

    resid_tone = LATE_RESID_TONE
    resid_offset = window_offset(RESID0 + resid_tone % 2, resid_tone // 2)
    resid_final = int(files["resid.hex"].split()[resid_tone], 16)
    resid_before = ine_model.pack_memory(*replay_resid[symbol][2][resid_tone])
    if resid_final == resid_before:
        print(f"late_read_resid: the final pass leaves tone {resid_tone}'s residual word at {resid_before:08x}")
        return 1
    actions = [action(trigger, index, offset, expected=written_back, read=True),
               action(trigger, index, resid_offset | OVERLAP, expected=resid_final, read=True)]
    files["window.hex"] = hex_lines([len(actions)] + sum(actions, []), 8)
    write_case(args.out / "late_read_resid", files)
    print(f"wrote {args.out / 'late_read_resid'}: the late read and behind it a read of the residual word of tone "
          f"{resid_tone} (offset {resid_offset:04x}), expected {resid_final:08x} from the final pass, "
          f"{resid_before:08x} from pass 3")

    sample_symbol, sample_tone = LATE_SAMPLE
    assert sample_tone % 2 == 1 and sample_symbol >= 2
    files, out_words = build_case(ine_model, workload, sample_symbol + 1, lambda symbol, model: {})
    if out_words != read_hex(workload / "dec_out.hex")[:len(out_words)]:
        print("the replay of the workload stream differs from its case")
        return 1
    bank = sample_symbol % 2
    sample_offset = window_offset(SAMPLE_A0 + 2 * bank + 1, sample_tone // 2)
    sample_new = workload_eq[sample_symbol * TONES + sample_tone]
    sample_old = workload_eq[(sample_symbol - 2) * TONES + sample_tone]
    if sample_new == sample_old:
        print(f"late_read_sample: sample {sample_tone} is the same in symbols {sample_symbol - 2} and {sample_symbol}")
        return 1
    assert LATE_SAMPLE_SHIFT % 2 == 0
    actions = [action(IDLE, sample_symbol * TONES + LATE_SAMPLE_SHIFT, 0),
               action(GAP, sample_symbol * TONES + sample_tone, sample_offset, expected=sample_new, read=True)]
    files["window.hex"] = hex_lines([len(actions)] + sum(actions, []), 8)
    write_case(args.out / "late_read_sample", files)
    early_symbol, early_tone, early_data, early_strobe = EARLY_WRITE
    assert early_tone % 2 == 0
    early_word = merge(workload_eq[early_symbol * TONES + early_tone], early_data, early_strobe)
    early_offset = window_offset(SAMPLE_A0 + 2 * (early_symbol % 2), early_tone // 2)

    def early_changes(symbol, model):
        return {0: [("sample", early_tone, early_word)]} if symbol == early_symbol else {}

    early_files, early_outputs = build_case(ine_model, workload, 2, early_changes)
    actions = []
    if EARLY_WRITE_SHIFT is not None:
        actions.append(action(IDLE, early_symbol * TONES + EARLY_WRITE_SHIFT, 0))
    actions += [action(SAMPLE, early_symbol * TONES + early_tone - 1, early_offset, early_data, strobe=early_strobe),
                action(AFTER, 10, early_offset, expected=early_word, read=True)]
    early_files["window.hex"] = hex_lines([len(actions)] + sum(actions, []), 8)
    write_case(args.out / "early_write", early_files)
    moved = [index for index, (a, b) in enumerate(zip(early_outputs, read_hex(workload / "dec_out.hex"))) if a != b]
    print(f"wrote {args.out / 'early_write'}: bytes {early_strobe:04b} of sample {early_tone}'s half (offset "
          f"{early_offset:04x}) written as {early_data:08x} at the pair before it, the sample then {early_word:08x}, "
          f"{len(moved)} outputs differ from the workload case")

    write_symbol, write_tone = LATE_WRITE
    write_offset = window_offset(PARAM0 + write_tone % 2, write_tone // 2)
    written = {}

    def late_write_after(symbol, replay):
        if symbol == write_symbol:
            p, vb = replay.model.params[write_tone]
            written["word"] = (p << 24) | min(ine_model.VAR_MAX, max(16, 3 * vb))
            replay.model.params[write_tone] = (p, written["word"] & ine_model.VAR_MAX)

    write_files, write_outputs = build_case(ine_model, workload, 2, lambda symbol, model: {}, late_write_after)
    actions = [action(PREFETCH, write_symbol * TRANSFERS + 3 * TONES + WRITE_BACK_LAG, write_offset, written["word"]),
               action(AFTER, (write_symbol + 1) * TRANSFERS + LATE_WRITE_READ, write_offset, expected=written["word"],
                      read=True)]
    write_files["window.hex"] = hex_lines([len(actions)] + sum(actions, []), 8)
    write_case(args.out / "late_write", write_files)
    moved = [index for index, (a, b) in enumerate(zip(write_outputs, read_hex(workload / "dec_out.hex"))) if a != b]
    print(f"wrote {args.out / 'late_write'}: tone {write_tone}'s parameter word (offset {write_offset:04x}) written as "
          f"{written['word']:08x} at the prefetch read of tone {WRITE_BACK_LAG} of symbol {write_symbol}'s final pass, "
          f"{len(moved)} outputs "
          f"of symbol {write_symbol + 1} differ from the workload case")

    print(f"wrote {args.out / 'late_read_sample'}: symbol {sample_symbol}, idle cycles before samples {LATE_SAMPLE_SHIFT} "
          f"and {sample_tone} and a read "
          f"of its half (offset {sample_offset:04x}) in the gap, expected {sample_new:08x}, {sample_old:08x} from "
          f"symbol {sample_symbol - 2}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
