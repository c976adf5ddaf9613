# Model accuracy against a double-precision solve

import numpy as np

import gen_cases
import irc_model

GROUPS = 50
KINDS = [
    ("noise only", 11, gen_cases.group_noise),
    ("20 dB interferer", 22, gen_cases.group_strong),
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


def evaluate(seed, kind):
    rng = np.random.default_rng(seed)
    errors = []
    losses = []
    clamped = 0
    for index in range(GROUPS):
        residuals, noise, channel = kind(rng)
        result = irc_model.run_group(gen_cases.residual_beats(residuals), noise, gen_cases.channel_beats(channel))
        covariance, h, exact = reference(residuals, noise, channel)
        weights = model_weights(result)
        errors.append(np.linalg.norm(weights - exact) / np.linalg.norm(exact))
        losses += sinr_loss_db(covariance, h, weights)
        clamped += int(result["clamp"])
    return errors, losses, clamped


def main():
    rows = []
    for name, seed, kind in KINDS:
        print(f"running {GROUPS} groups: {name}")
        errors, losses, clamped = evaluate(seed, kind)
        rows.append((name, clamped, np.median(errors), np.max(errors), np.median(losses), np.max(losses)))

    # Print the table
    print()
    print(f"{'groups':<18} {'count':>5} {'clamped':>7} {'error median':>12} {'error worst':>11} "
          f"{'loss median dB':>14} {'loss worst dB':>13}")
    for name, clamped, error_median, error_worst, loss_median, loss_worst in rows:
        print(f"{name:<18} {GROUPS:>5} {clamped:>7} {error_median:>12.4f} {error_worst:>11.4f} "
              f"{loss_median:>14.3f} {loss_worst:>13.3f}")
    print("error: relative Frobenius error of the 32x8 weights; loss: SINR loss per layer column")


if __name__ == "__main__":
    main()
