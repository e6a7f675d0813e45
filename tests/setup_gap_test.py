#!/usr/bin/env python3
"""The setup gap check passes ends that the flow reads slower than sign-off by at most the margin, and a
larger gap on an end far above the worst. It fails one end near the worst over the margin, and an end that the
flow does not list."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(*command):
    return subprocess.run([sys.executable, "scripts/setup_gap.py", *command], cwd=ROOT, capture_output=True,
                          text=True)


def expect(result, passes, what, says=None):
    if (result.returncode == 0) != passes or (says and says not in result.stdout):
        print(result.stdout + result.stderr)
        sys.exit(f"setup gap: {what} {'failed' if passes else 'passed'}"
                 + (f" or did not say '{says}'" if says and says not in result.stdout else ""))
    print(f"{what}: {'passes' if passes else 'fails'} as it should")


def main():
    signoff_slacks = {f"u_reg[{n}]$_DFF_PP0_/D": 0.030 + 0.01 * n for n in range(40)}
    signoff_slacks["u_far$_DFF_PP0_/D"] = 0.9
    with tempfile.TemporaryDirectory() as work:
        signoff = os.path.join(work, "sta.tsv")
        with open(signoff, "w") as out:
            out.write("worst\tmax\t0.030000\n")
            for end, slack in signoff_slacks.items():
                out.write(f"slack\tmax\tsetup\t0\t{slack:.6f}\t{end}\tu_start$_DFF_PP0_/Q\n")
                out.write(f"slack\tmin\thold\t0\t0.100000\t{end}\tu_start$_DFF_PP0_/Q\n")

        def flow(name, gaps, left_out=()):
            path = os.path.join(work, name)
            with open(path, "w") as out:
                for end, slack in signoff_slacks.items():
                    if end not in left_out:
                        out.write(f"{slack + gaps.get(end, 0.05):.6f}\t{end}\n")
            return path

        near = "u_reg[7]$_DFF_PP0_/D"
        expect(run("--flow", flow("even.tsv", {}), "--signoff", signoff, "--margin", "0.18"), True,
               "every end 0.05 ns slower", says="setup_gap: PASS")
        expect(run("--flow", flow("over.tsv", {near: 0.19}), "--signoff", signoff, "--margin", "0.18"), False,
               "one end 0.19 ns slower", says="gap 0.190 ns over the margin")
        expect(run("--flow", flow("far.tsv", {"u_far$_DFF_PP0_/D": 0.5}), "--signoff", signoff, "--margin", "0.18"),
               True, "an end 0.87 ns above the worst 0.5 ns slower")
        expect(run("--flow", flow("lost.tsv", {}, left_out=[near]), "--signoff", signoff, "--margin", "0.18"), False,
               "an end missing from the flow", says="not in the flow")


if __name__ == "__main__":
    main()
