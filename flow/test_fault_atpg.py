import filecmp
import itertools
import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import fault_coverage  # noqa: E402
import test_fault_coverage as small  # noqa: E402

# the small netlist with a second chain whose flip-flop captures an eight-input AND, which random
# patterns rarely set
WIDE = small.NETLIST.replace(
    'module small (clk, rst_n, scan_en, test_mode, a, b, scan_in, scan_out, y);',
    'module small (clk, rst_n, scan_en, test_mode, a, b, w, scan_in, scan_out, y);',
).replace(
    ' input [0:0] scan_in;\n output [0:0] scan_out;',
    ' input [7:0] w;\n input [1:0] scan_in;\n output [1:0] scan_out;',
).replace('endmodule', '''\
 sg13g2_and2_1 wide_0 (.A(w[0]), .B(w[1]), .X(w01));
 sg13g2_and2_1 wide_1 (.A(w[2]), .B(w[3]), .X(w23));
 sg13g2_and2_1 wide_2 (.A(w[4]), .B(w[5]), .X(w45));
 sg13g2_and2_1 wide_3 (.A(w[6]), .B(w[7]), .X(w67));
 sg13g2_and2_1 wide_4 (.A(w01), .B(w23), .X(w0123));
 sg13g2_and2_1 wide_5 (.A(w45), .B(w67), .X(w4567));
 sg13g2_and2_1 wide_6 (.A(w0123), .B(w4567), .X(every_bit));
 sg13g2_sdfrbpq_1 third (.Q(scan_out[1]), .CLK(clock_leaf), .RESET_B(rst_n), .D(every_bit), .SCD(scan_in[1]),
    .SCE(scan_en));
endmodule''')

WIDE_CELLS = {'third'} | {f'wide_{k}' for k in range(7)}
RANDOM_PATTERNS = 16
CONTROLLED = ('generated', 'untestable, memory', 'redundant', 'aborted', 'unconfirmed')


# the wide part shares no logic with the rest, so each part is checked over its own inputs
def wide_reference(fault, w, scan_in, state):
    def at(instance, pin, value):
        if fault is not None and fault[:2] == (instance, pin):
            return fault[2]
        return value

    def gate(name, a, b):
        return at(name, 'X', small.v_and(at(name, 'A', a), at(name, 'B', b)))

    w01 = gate('wide_0', w[0], w[1])
    w23 = gate('wide_1', w[2], w[3])
    w45 = gate('wide_2', w[4], w[5])
    w67 = gate('wide_3', w[6], w[7])
    every_bit = gate('wide_6', gate('wide_4', w01, w23), gate('wide_5', w45, w67))
    reset = at('third', 'RESET_B', 1)
    q3 = at('third', 'Q', small.v_and(state, reset))
    capture3 = small.v_and(reset, small.v_mux(at('third', 'SCE', 0), at('third', 'D', every_bit),
                                              at('third', 'SCD', scan_in)))
    return capture3, q3


def detectable(fault):
    if fault[0] not in WIDE_CELLS:
        return small.detectable(fault)
    for inputs in itertools.product((0, 1), repeat=10):
        good = wide_reference(None, inputs[:8], *inputs[8:])
        bad = wide_reference(fault, inputs[:8], *inputs[8:])
        if any(g is not None and f is not None and g != f for g, f in zip(good, bad)):
            return True
    return False


@pytest.fixture(scope='module')
def engines(tmp_path_factory):
    folder = tmp_path_factory.mktemp('engines')
    simulator = str(folder / 'fault_sim')
    generator = str(folder / 'fault_atpg')
    subprocess.run(['g++', '-O2', '-std=c++17', '-pthread', '-o', simulator, os.path.join(HERE, 'fault_sim.cc')],
                   check=True)
    subprocess.run(['g++', '-O2', '-std=c++17', '-pthread', '-o', generator, os.path.join(HERE, 'fault_atpg.cc'),
                    '-lcadical'], check=True)
    return simulator, generator


def build(tmp_path):
    netlist, cells, memories = small.write_case(tmp_path, netlist=WIDE)
    return fault_coverage.build(netlist, cells, memories, small.HOLDS, ['clk'], 'scan_en', 'scan_in', 'scan_out')


def run(tmp_path, engines, conflicts=10000, threads=2, work='work'):
    simulator, generator = engines
    model = build(tmp_path)
    folder = str(tmp_path / work)
    fault_coverage.simulate(model, simulator, folder, RANDOM_PATTERNS, 1, threads)
    patterns = fault_coverage.generate(model, generator, simulator, folder, conflicts, 1, threads, batch=2)
    return model, patterns


def classes(model):
    return {(f['instance'], f['pin'], f['value']): fault_coverage.classify(f) for f in model.faults}


def test_generation_matches_exhaustive_reference(tmp_path, engines):
    model, patterns = run(tmp_path, engines)
    fault_coverage.confirm(model, engines[0], str(tmp_path / 'work'), patterns, 2)
    found = classes(model)
    capture = [(f['instance'], f['pin'], f['value']) for f in model.faults if f['group'] == 'capture']
    for fault in capture:
        assert (found[fault] in ('capture', 'generated')) == detectable(fault), fault
    assert not any(found[fault] in ('aborted', 'unconfirmed', 'undetected') for fault in capture)

    # random-resistant, found by the generator only
    assert found[('wide_6', 'X', 0)] == 'generated'
    assert sum(1 for fault in capture if found[fault] == 'generated') >= 10

    # x & ~x, untestable even with the memory known
    assert found[('redundant', 'Y', 1)] == 'redundant'

    # behind the unknown memory output
    assert found[('mask', 'X', 0)] == 'untestable, memory'
    assert found[('mask', 'B', 1)] == 'untestable, memory'

    # a tie at its own value, and a reset held inactive
    assert found[('tie_high', 'L_HI', 1)] == 'redundant'
    assert found[('second', 'RESET_B', 1)] == 'reset held'


def test_same_patterns_at_any_thread_count(tmp_path, engines):
    first, one = run(tmp_path, engines, threads=1, work='one')
    second, three = run(tmp_path, engines, threads=3, work='three')
    assert filecmp.cmp(one, three, shallow=False)
    assert [f.get('generation') for f in first.faults] == [f.get('generation') for f in second.faults]


def test_aborted_fault_is_not_detected(tmp_path, engines):
    model, patterns = run(tmp_path, engines, conflicts=0)
    fault_coverage.confirm(model, engines[0], str(tmp_path / 'work'), patterns, 2)
    found = classes(model)
    assert found[('wide_6', 'X', 0)] == 'aborted'
    assert found[('redundant', 'Y', 1)] == 'aborted'
    assert 'generated' not in found.values()


def test_unconfirmed_pattern_is_not_detected(tmp_path, engines):
    model, patterns = run(tmp_path, engines)
    lines = open(patterns).read().split()
    assert lines
    with open(patterns, 'w') as out:
        for line in lines:
            out.write(line.translate(str.maketrans('01', '10')) + '\n')
    fault_coverage.confirm(model, engines[0], str(tmp_path / 'work'), patterns, 2)
    found = classes(model)
    assert found[('wide_6', 'X', 0)] == 'unconfirmed'
    assert all(f['confirmed'] for f in model.faults if fault_coverage.classify(f) == 'generated')


def test_missing_generator_fails(tmp_path, engines):
    arguments = small.arguments(tmp_path, engines[0], '--atpg', str(tmp_path / 'no_such_generator'))
    assert fault_coverage.main(arguments) == 1
    assert not (tmp_path / 'report.txt').exists()


def test_report_gives_generation_classes(tmp_path, engines):
    arguments = small.arguments(tmp_path, engines[0], '--atpg', engines[1], '--expect-faults', '98')
    assert fault_coverage.main(arguments) == 0
    text = (tmp_path / 'report.txt').read_text()
    assert 'detected by generated patterns, confirmed' in text
    assert 'redundant under the capture model' in text
    assert 'neither proven redundant' not in text
