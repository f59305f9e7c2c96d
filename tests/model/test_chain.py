# Bit-accurate chain
import numpy as np

from model import cases, chain, tables


def test_chain_decodes_tuner_0_of_second_frame():
    spec = next(spec for spec in cases.case_specs() if spec.name == "workload")
    samples, params, expected = cases.build(spec, frame=1)
    samples = np.rint(samples)
    print(f"running {len(samples)} lines of streams 0 and 1 through the chain")
    errors = chain.check(
        samples,
        tables.twiddle_words(),
        tables.deint_words(),
        expected,
        cases.FIRST_SYMBOL,
        report=print,
        enabled=(0, 1),
    )
    assert errors[0] == [(2, 0), (3, 0)]
