# Model accuracy against a double-precision solve

import numpy as np

import gen_cases
import irc_model

GROUPS = 50
RULES = ("block", "column")
LAYER_SPREAD_DB = 30.0


def group_layer_spread(rng):
    # Lower the layers' channel power in even steps from 0 dB to LAYER_SPREAD_DB below the first
    residuals, noise = gen_cases.traffic_residuals(rng, [])
    rms = rng.uniform(0.17, 0.21) * gen_cases.FULL_SCALE
    gains = 10 ** (-np.linspace(0, LAYER_SPREAD_DB, irc_model.LAYERS) / 20)
    channel = gen_cases.gaussian(rng, (irc_model.PORTS, irc_model.LAYERS)) * rms * np.sqrt(2) * gains
    return residuals, noise, gen_cases.quantize(channel)


KINDS = [
    ("noise only", 11, gen_cases.group_noise),
    ("20 dB interferer", 22, gen_cases.group_strong),
    ("layers 0 to 30 dB", 33, group_layer_spread),
]


def to_matrix(samples):
    return np.array([[complex(re, im) for re, im in row] for row in samples]) * 2.0 ** -15


def model_weights(result):
    weights = np.zeros((irc_model.PORTS, irc_model.LAYERS), dtype=complex)
    for position, j in enumerate(range(irc_model.BLOCKS - 1, -1, -1)):
        mantissas, _ = result["blocks"][j]
        for l in range(irc_model.LAYERS):
            scale = 2.0 ** (result["exponents"][irc_model.LAYERS * position + l] - 15)
            for r in range(4):
                weights[4 * j + r, l] = complex(*mantissas[r][l]) * scale
    return weights


def reference(residuals, noise, channel):
    x = to_matrix(residuals)
    h = to_matrix(channel)
    covariance = x @ x.conj().T + noise * 2.0 ** -30 * np.eye(irc_model.PORTS)
    return covariance, h, np.linalg.solve(covariance, h)


def sinr_loss_db(covariance, h, weights):
    losses = []
    for l in range(h.shape[1]):
        w = weights[:, l]
        column = h[:, l]
        optimum = np.real(column.conj() @ np.linalg.solve(covariance, column))
        achieved = np.abs(w.conj() @ column) ** 2 / np.real(w.conj() @ covariance @ w)
        losses.append(10 * np.log10(optimum / achieved))
    return losses


def column_errors(weights, exact):
    return list(np.linalg.norm(weights - exact, axis=0) / np.linalg.norm(exact, axis=0))


def evaluate(seed, kind):
    rng = np.random.default_rng(seed)
    figures = {rule: {"errors": [], "columns": [], "losses": [], "clamped": 0} for rule in RULES}
    for index in range(GROUPS):
        residuals, noise, channel = kind(rng)
        res = gen_cases.residual_beats(residuals)
        chn = gen_cases.channel_beats(channel)
        covariance, h, exact = reference(residuals, noise, channel)

        # Solve the same group under both rules
        for rule in RULES:
            result = irc_model.run_group(res, noise, chn, solve_exponent=rule)
            weights = model_weights(result)
            figures[rule]["errors"].append(np.linalg.norm(weights - exact) / np.linalg.norm(exact))
            figures[rule]["columns"] += column_errors(weights, exact)
            figures[rule]["losses"] += sinr_loss_db(covariance, h, weights)
            figures[rule]["clamped"] += int(result["clamp"])
    return figures


def main():
    rows = []
    for name, seed, kind in KINDS:
        print(f"running {GROUPS} groups under both rules: {name}")
        figures = evaluate(seed, kind)
        for rule in RULES:
            entry = figures[rule]
            rows.append((name, rule, entry["clamped"], np.median(entry["errors"]), np.max(entry["errors"]),
                         np.max(entry["columns"]), np.median(entry["losses"]), np.max(entry["losses"])))

    # Print the table
    print()
    print(f"{'groups':<18} {'rule':<6} {'count':>5} {'clamped':>7} {'error median':>12} {'error worst':>11} "
          f"{'column worst':>12} {'loss median dB':>14} {'loss worst dB':>13}")
    for name, rule, clamped, error_median, error_worst, column_worst, loss_median, loss_worst in rows:
        print(f"{name:<18} {rule:<6} {GROUPS:>5} {clamped:>7} {error_median:>12.4f} {error_worst:>11.4f} "
              f"{column_worst:>12.4f} {loss_median:>14.3f} {loss_worst:>13.3f}")
    print("error: relative Frobenius error of the 32x8 weights; column: relative error of one layer column; "
          "loss: SINR loss per layer column")


if __name__ == "__main__":
    main()
