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
PARAM0 = 6

# Decoder pauses of the m3 case: (pass, last tone taken before the pause, kind).
# The prefetch then stops 16 tones ahead, after the even tone n + 16 has read
# its pair's word, and the odd tone n + 17 waits for its held half.
M3_PAUSES = [(2, 100, "param"), (3, 400, "sample"), (4, 700, "param")]
PREFETCH_AHEAD = 16


def read_hex(path):
    return [int(word, 16) for word in path.read_text().split()]


def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def window_offset(macro, word):
    return WINDOW | (macro << 11) | (word << 2)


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
        model.params = new_params
        model.update_groups(sums)
        model.symbols += 1
        return outputs


def build_case(model_module, source, symbols, changes_of_symbol):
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

    # M-1: three symbols of the workload stream
    files, out_words = build_case(ine_model, args.cases / "workload", 3, lambda symbol, model: {})
    if out_words != read_hex(args.cases / "workload" / "dec_out.hex")[:len(out_words)]:
        print("the replay of the workload stream differs from its case")
        return 1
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
        actions += [(pass_number - 1) * TONES + tone_before, offset, word]
        if pass_number < PASSES:
            changes.setdefault(pass_number, []).append((kind, tone, word))
        print(f"m3: pause after pass {pass_number} tone {tone_before}, {kind} word of tone {tone} "
              f"(offset {offset:04x}) written as {word:08x}")

    files, out_words = build_case(ine_model, short, 1, lambda symbol, model: changes)
    files["window.hex"] = hex_lines([len(M3_PAUSES)] + actions, 8)
    write_case(args.out / "m3", files)
    plain = read_hex(short / "dec_out.hex")
    moved = [index for index, (a, b) in enumerate(zip(out_words, plain)) if a != b]
    where = ", ".join(f"pass {index // TONES + 1} tone {index % TONES}" for index in moved)
    print(f"wrote {args.out / 'm3'}: {len(moved)} outputs differ from the short case ({where or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
