import argparse
import pathlib

from . import codes, lag_update, lane, synthetic
from .lane import CodeSettings
from .words import APPLIED_RATES, CA_GENERATOR, CODE_PHASE

CA_PRNS = (1, 2, 3, 4)
CA_CHIPS = 2046
L2C_PRN = 1
L2C_CHIPS = 2000
L2C_PRN1_CM_INITIAL = 0o742417664
L2C_PRN1_CL_INITIAL = 0o624145772

BLOCK_PRN = 3
BLOCK_DOPPLER_HZ = 1250.0
BLOCK_MARK = 17
BLOCK_LAGS = lane.DEFAULT_LAGS


def write_hex(path, comment, values, digits):
    lines = [f"// {comment}, written by python3 -m model.gen_vectors"]
    lines += [format(value, f"0{digits}x") for value in values]
    path.write_text("\n".join(lines) + "\n")


def write_codes(outdir):
    for prn in CA_PRNS:
        chips = codes.ca_chips(prn, CA_CHIPS)
        write_hex(outdir / f"ca_prn{prn:02d}.hex", f"C/A PRN {prn}, first {CA_CHIPS} chips", chips, 1)

    chips = codes.l2c_chips(L2C_PRN1_CM_INITIAL, L2C_PRN1_CL_INITIAL, L2C_CHIPS)
    write_hex(outdir / f"l2c_prn{L2C_PRN:02d}.hex",
              f"L2C PRN {L2C_PRN}, first {L2C_CHIPS} chips from half 0, {codes.L2C_STEP.direction} shift form",
              chips, 1)


def block_inputs():
    settings = CodeSettings(code=0, spacing=1)
    lane_words = [
        0x0000000120000000,
        CODE_PHASE.pack(fraction=0x10000000, chip_count=0, period=0, half=0),
        CA_GENERATOR.pack(g1=0x3FF, g2=codes.g2_state(BLOCK_PRN)),
        synthetic.ca_replica_history(BLOCK_PRN),
    ]
    applied = APPLIED_RATES.pack(carrier=synthetic.carrier_rate_word(BLOCK_DOPPLER_HZ),
                                 code=synthetic.NOMINAL_CODE_RATE + 0x1000)
    samples = synthetic.ca_signal(BLOCK_PRN, lane.BLOCK_SAMPLES, doppler_hz=BLOCK_DOPPLER_HZ,
                                  phase_cycles=0.25, delay_chips=2.0, amplitude=3.0,
                                  noise=1.5, seed=3)
    running = [lag_update.lag_word((1000 * lag - 7000, -500 * lag)) for lag in range(BLOCK_LAGS)]
    return settings, lane_words, applied, samples, running


def write_block(outdir):
    settings, lane_words, applied, samples, running = block_inputs()
    write_hex(outdir / "block_state_in.hex",
              "state words 8s+0 to 8s+4 and code settings 192+s", lane_words + [applied, settings.word()], 16)
    write_hex(outdir / "block_samples.hex", "64 samples, I in 7:4 and Q in 3:0", samples, 2)
    write_hex(outdir / "block_lags_in.hex", f"{BLOCK_LAGS} running lag sums before the block", running, 16)

    for name, mark in (("block0", None), ("block1", BLOCK_MARK)):
        result = lane.run_slot_block(lane_words, applied, settings, samples, mark, BLOCK_LAGS)
        label = "no mark" if mark is None else f"mark at sample {mark}"
        write_hex(outdir / f"{name}_state_out.hex", f"{label}: state words 8s+0 to 8s+3 after the block",
                  result.lane_words(), 16)
        write_hex(outdir / f"{name}_end_dump.hex", f"{label}: end-of-block dump set",
                  [lag_update.lag_word(pair) for pair in result.end_dump], 16)
        write_hex(outdir / f"{name}_lags_out.hex", f"{label}: running lag sums after the block",
                  lag_update.end_of_block(running, result.end_dump, mark is not None), 16)
        if mark is None:
            continue
        closing = lag_update.close_epoch(running, result.epoch_dump,
                                         result.mark_carrier_phase, result.mark_code_phase)
        write_hex(outdir / f"{name}_epoch_dump.hex", f"{label}: epoch dump set",
                  [lag_update.lag_word(pair) for pair in result.epoch_dump], 16)
        write_hex(outdir / f"{name}_closing.hex",
                  f"{label}: early, prompt, late, noise closing sums, carrier and code phase at the mark",
                  [lag_update.lag_word(closing.early), lag_update.lag_word(closing.prompt),
                   lag_update.lag_word(closing.late), lag_update.lag_word(closing.noise),
                   closing.carrier_phase, closing.code_phase], 16)


def main():
    parser = argparse.ArgumentParser(description="Write $readmemh vector files for the testbench.")
    parser.add_argument("outdir", type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.outdir.mkdir(parents=True, exist_ok=True)
    write_codes(arguments.outdir)
    write_block(arguments.outdir)


if __name__ == "__main__":
    main()
