import math
import statistics
import sys
from pathlib import Path

import numpy as np

from csi_model import USERS, Config, exponent, gram_matrix, norm_value, select_subband, start_values

DROPS = 200
SPREAD_DB = 40.0
FULL_SCALE_SIGMA = 8192.0                       # per-component deviation of the strongest user, 12 dB below clipping
SEED = 1
RECORD = Path(__file__).resolve().parent.parent / "runs" / "model_accuracy.txt"

# Noise per antenna equal to the weakest user's mean power per antenna, in norm units (N / 16).
WEAKEST_SIGMA = FULL_SCALE_SIGMA * 10 ** (-SPREAD_DB / 20)
SIGMA2 = round(2 * WEAKEST_SIGMA ** 2 / 16)


def draw(rng):
    power_db = rng.uniform(-SPREAD_DB, 0.0, USERS)
    sigma = FULL_SCALE_SIGMA * 10 ** (power_db / 20)
    samples = rng.standard_normal((USERS, 32, 2)) * sigma[:, None, None]
    samples = np.clip(np.rint(samples), -32768, 32767).astype(int)
    return [[(int(re), int(im)) for re, im in user] for user in samples]


# DOUBLE-PRECISION SELECTION

def double_gram(vectors):
    channel = np.array([[complex(re, im) for re, im in h] for h in vectors])
    return channel.conj() @ channel.T / 16


def sinr_value(se, sm):
    return (1 + sm / 2 ** 16) * 2.0 ** (se - 38)


def select_double(gram, cfg, order=None):
    # Same regularization, floor and stop rule in exact arithmetic; with order given, it follows that sequence.
    norms = gram.diagonal().real
    residual = norms + cfg.sigma2
    threshold = sinr_value(cfg.sinr_threshold >> 16, cfg.sinr_threshold & 0xFFFF) if cfg.sinr_threshold else 0
    factor = np.zeros((16, USERS), dtype=complex)
    selected = []
    steps = []
    for k in range(min(cfg.layer_limit, 16)):
        eligible = [c for c in range(USERS) if cfg.user_mask >> c & 1 and norms[c] >= 1 and c not in selected
                    and residual[c] > 2 * cfg.sigma2]
        if order is not None:
            if k == len(order):
                break
            best = order[k]
        elif not eligible:
            break
        else:
            best = max(eligible, key=lambda c: (residual[c], -c))
        sinr = residual[best] * cfg.sinr_scale / 256
        if order is None and sinr < threshold:
            break
        steps.append((residual.copy(), sinr))
        selected.append(best)
        root = math.sqrt(residual[best])
        for c in eligible:
            if c != best:
                factor[k, c] = (gram[best, c] - np.vdot(factor[:k, best], factor[:k, c])) / root
                residual[c] = max(residual[c] - abs(factor[k, c]) ** 2, 0.0)
        factor[k, best] = root
    return selected, steps


# ONE DROP

def run_drop(rng, cfg):
    vectors = draw(rng)
    norms = [norm_value(h) for h in vectors]
    layers = select_subband(norms, gram_matrix(vectors), cfg)
    gram = double_gram(vectors)
    reference, _ = select_double(gram, cfg)
    fixed_order = [layer["user"] for layer in layers]
    _, followed = select_double(gram, cfg, fixed_order)

    sinr_errors = []
    residual_errors = []
    for k, layer in enumerate(layers):
        residual, sinr = followed[k]
        fixed_sinr = sinr_value(layer["se"], layer["sm"])
        sinr_errors.append(10 * math.log10(fixed_sinr / sinr))
        for c in range(USERS):
            if (layer["eligible"] >> c & 1) == 0:
                continue
            e = exponent(norms[c])
            if k:
                fixed = layers[k - 1]["residuals"][c]
            else:
                fixed = sum(start_values(norms[c], e, cfg.sigma2))
            fixed *= 2.0 ** (2 * e - 30)
            start = gram[c, c].real + cfg.sigma2
            residual_errors.append((abs(fixed - residual[c]) / start, c, k))

    margin = None
    if fixed_order != reference:
        step = next(k for k in range(max(len(fixed_order), len(reference)))
                    if k >= len(fixed_order) or k >= len(reference) or fixed_order[k] != reference[k])
        _, along = select_double(gram, cfg, reference)
        if step < len(fixed_order) and step < len(reference):
            values = along[step][0]
            margin = 10 * math.log10(values[reference[step]] / values[fixed_order[step]])
    return fixed_order, reference, sinr_errors, residual_errors, margin


def main():
    rng = np.random.default_rng(SEED)
    cfg = Config(sigma2=SIGMA2)
    same_set = same_order = 0
    per_layer = [[] for _ in range(16)]
    worst_residual = (0.0, None, None, None)
    mismatches = []
    layer_counts = []
    for drop in range(DROPS):
        fixed, reference, sinr_errors, residual_errors, margin = run_drop(rng, cfg)
        layer_counts.append(len(fixed))
        same_set += set(fixed) == set(reference)
        same_order += fixed == reference
        for k, error in enumerate(sinr_errors):
            per_layer[k].append(error)
        for error, c, k in residual_errors:
            if error > worst_residual[0]:
                worst_residual = (error, drop, c, k)
        if fixed != reference:
            mismatches.append((drop, fixed, reference, margin))

    everything = [abs(x) for errors in per_layer for x in errors]
    lines = [
        "Generated by model/accuracy.py; do not edit.",
        "",
        f"drops {DROPS}, users {USERS}, antennas 32, powers uniform over {SPREAD_DB:.0f} dB, "
        f"strongest user sigma {FULL_SCALE_SIGMA:.0f} LSB per component, seed {SEED}",
        f"sigma2 {SIGMA2} (noise per antenna equal to the weakest user's mean power), "
        f"sinr_scale 0x{cfg.sinr_scale:04X}, threshold 0, layer limit 16",
        f"layers per drop: min {min(layer_counts)}, max {max(layer_counts)}",
        "",
        f"selected sets agree   {same_set}/{DROPS} ({100 * same_set / DROPS:.1f}%)",
        f"selection order agrees {same_order}/{DROPS} ({100 * same_order / DROPS:.1f}%)",
        f"SINR error, all layers: median {statistics.median(everything):.5f} dB, worst {max(everything):.5f} dB",
        f"worst residual error {worst_residual[0]:.3e} of the user's D + S "
        f"({10 * math.log10(worst_residual[0]):.1f} dB), drop {worst_residual[1]}, user {worst_residual[2]}, "
        f"before step {worst_residual[3]}",
        "",
        "SINR error against double precision along the same selection order (absolute, dB)",
        "",
        "layer   count   median    worst",
    ]
    for k, errors in enumerate(per_layer):
        if errors:
            magnitudes = [abs(x) for x in errors]
            lines.append(f"{k:5d} {len(errors):7d}  {statistics.median(magnitudes):.5f}  {max(magnitudes):.5f}")
    lines += ["", "drops whose selection differs (metric margin in double precision at the first difference)"]
    if not mismatches:
        lines.append("none")
    for drop, fixed, reference, margin in mismatches:
        where = f"{margin:.4f} dB" if margin is not None else "stop rule"
        lines.append(f"drop {drop}: fixed {fixed} double {reference} margin {where}")

    text = "\n".join(lines) + "\n"
    RECORD.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
