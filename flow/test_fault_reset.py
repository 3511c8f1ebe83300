import filecmp
import itertools
import os
import re
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import fault_coverage  # noqa: E402
import test_fault_coverage as small  # noqa: E402
from test_fault_coverage import v_and, v_mux, v_xor  # noqa: E402
from test_fault_atpg import engines  # noqa: E402,F401

# the small netlist with two more chains: a flip-flop reset through a buffer, and one whose reset follows
# rst_n or its inverse by input a, so that with a at 1 the release, not the assertion, clears it; it
# is unloaded through one whose reset is tied inactive
RESET = small.NETLIST.replace(
    ' input [0:0] scan_in;\n output [0:0] scan_out;',
    ' input [2:0] scan_in;\n output [2:0] scan_out;',
).replace('endmodule', '''\
 sg13g2_buf_1 reset_buffer (.A(rst_n), .X(buffered_reset));
 sg13g2_sdfrbpq_1 third (.Q(scan_out[1]), .CLK(clock_leaf), .RESET_B(buffered_reset), .D(q1), .SCD(scan_in[1]),
    .SCE(scan_en));
 sg13g2_xor2_1 reset_select (.A(rst_n), .B(a), .X(odd_reset));
 sg13g2_sdfrbpq_1 fourth (.Q(q4), .CLK(clock_leaf), .RESET_B(odd_reset), .D(b), .SCD(scan_in[2]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 kept (.Q(scan_out[2]), .CLK(clock_leaf), .RESET_B(one), .D(b), .SCD(q4), .SCE(scan_en));
endmodule''')

FLOPS = ('first', 'second', 'third', 'kept', 'fourth')
RESETS = {'rst_n': 0}


# reset capture reference: load, assert rst_n with the clocks stopped, observe the ports, release, unload
def reference(fault, a, b, loaded):
    def at(instance, pin, value):
        if fault is not None and fault[:2] == (instance, pin):
            return fault[2]
        return value

    one = at('tie_high', 'L_HI', 1)

    def settle(rst_n, before):
        state = {}
        q = {}

        def flop(name, reset):
            state[name] = v_and(before[name], at(name, 'RESET_B', reset))
            q[name] = at(name, 'Q', state[name])

        flop('first', rst_n)
        flop('second', at('reset_bypass', 'X', v_mux(at('reset_bypass', 'S', 1), at('reset_bypass', 'A0', q['first']),
                                                      at('reset_bypass', 'A1', rst_n))))
        flop('third', at('reset_buffer', 'X', at('reset_buffer', 'A', rst_n)))
        flop('kept', one)
        flop('fourth', at('reset_select', 'X', v_xor(at('reset_select', 'A', rst_n), at('reset_select', 'B', a))))
        return state, q

    asserted, q = settle(0, dict(zip(FLOPS, loaded)))
    released, _ = settle(1, asserted)
    y = at('output_gate', 'X', v_and(at('output_gate', 'A', q['first']), at('output_gate', 'B', one)))
    ports = [y, q['second'], q['third'], q['kept']]
    return ports + [released[name] for name in FLOPS]


def detectable(fault):
    for a, b, *loaded in itertools.product((0, 1), repeat=2 + len(FLOPS)):
        good = reference(None, a, b, loaded)
        bad = reference(fault, a, b, loaded)
        if any(g is not None and f is not None and g != f for g, f in zip(good, bad)):
            return True
    return False


def build(tmp_path, resets=None):
    netlist, cells, memories = small.write_case(tmp_path, netlist=RESET)
    return fault_coverage.build(netlist, cells, memories, small.HOLDS, ['clk'], 'scan_en', 'scan_in', 'scan_out',
                                resets=resets)


def key(fault):
    return fault['instance'], fault['pin'], fault['value']


def first_mode(tmp_path, engines, threads=2):
    simulator, generator = engines
    model = build(tmp_path)
    folder = str(tmp_path / 'work')
    fault_coverage.simulate(model, simulator, folder, 16, 1, threads)
    patterns = fault_coverage.generate(model, generator, simulator, folder, 10000, 1, threads, batch=2)
    fault_coverage.confirm(model, simulator, folder, patterns, threads)
    return model


def reset_mode(tmp_path, engines, model, random_patterns=0, threads=2):
    simulator, generator = engines
    reset_model = build(tmp_path, RESETS)
    fault_coverage.reset_capture(model, reset_model, simulator, generator, str(tmp_path / 'work'), random_patterns, 1,
                                 threads, 10000, batch=2)
    return reset_model


def test_reset_mode_matches_exhaustive_reference(tmp_path, engines):
    model = build(tmp_path, RESETS)
    model.selected = [index for index, fault in enumerate(model.faults) if fault['sites']]
    fault_coverage.simulate(model, engines[0], str(tmp_path / 'work'), 0, 1, 2, exhaustive=True)
    simulated = {key(model.faults[index]): model.faults[index]['first'] >= 0 for index in model.selected}
    assert simulated == {fault: detectable(fault) for fault in simulated}

    # resets stuck inactive, on a flip-flop and on the tree
    for flop in ('first', 'second', 'third', 'fourth'):
        assert simulated[(flop, 'RESET_B', 1)], flop
    assert simulated[('reset_buffer', 'A', 1)]
    assert simulated[('reset_bypass', 'A1', 1)]

    # masked: the reset tied inactive, the bypass taking q1, which the same reset clears, and an input
    # stuck at 0 that clears the flip-flop in the assertion rather than at the release
    assert not simulated[('kept', 'RESET_B', 1)]
    assert not simulated[('reset_bypass', 'S', 0)]
    assert not simulated[('reset_select', 'B', 0)]


def test_reset_capture_classes(tmp_path, engines):
    model = first_mode(tmp_path, engines)
    before = [fault_coverage.classify(fault) for fault in model.faults]
    reset_model = reset_mode(tmp_path, engines, model)
    assert [fault_coverage.classify(fault) for fault in model.faults] == before

    targets = reset_model.capture['targets']
    found = {key(reset_model.faults[index]): reset_model.faults[index]['reset'] for index in targets}
    for fault, kind in found.items():
        assert (kind in ('random', 'generated')) == detectable(fault), fault
    assert 'aborted' not in found.values()
    assert found[('first', 'RESET_B', 1)] == 'generated'
    assert found[('third', 'RESET_B', 1)] == 'generated'
    assert found[('reset_buffer', 'X', 1)] == 'generated'
    assert found[('kept', 'RESET_B', 1)] == 'redundant'
    assert ('reset_bypass', 'S', 1) in found and found[('reset_bypass', 'S', 1)] == 'redundant'

    # the targets are the resets and their trees that the first mode leaves, nothing else
    assert {fault[0] for fault in found} == {'first', 'second', 'third', 'kept', 'reset_buffer', 'reset_bypass',
                                             'reset_select', 'tie_high'}
    assert all(before[index] not in fault_coverage.DETECTED for index in targets)


def test_unconfirmed_reset_pattern_stops_the_run(tmp_path, engines, monkeypatch):
    model = first_mode(tmp_path, engines)
    confirm = fault_coverage.confirm

    def loaded_with_zeros(model, engine, work, patterns, threads):
        lines = open(patterns).read().split()
        assert lines
        with open(patterns, 'w') as out:
            out.write(''.join('0' * len(line) + '\n' for line in lines))
        return confirm(model, engine, work, patterns, threads)

    monkeypatch.setattr(fault_coverage, 'confirm', loaded_with_zeros)
    with pytest.raises(fault_coverage.ModelError, match='not confirmed'):
        reset_mode(tmp_path, engines, model)


def test_same_reset_patterns_at_any_thread_count(tmp_path, engines):
    (tmp_path / 'one').mkdir()
    (tmp_path / 'three').mkdir()
    model = first_mode(tmp_path / 'one', engines, threads=1)
    one = reset_mode(tmp_path / 'one', engines, model, random_patterns=2, threads=1)
    model = first_mode(tmp_path / 'three', engines, threads=3)
    three = reset_mode(tmp_path / 'three', engines, model, random_patterns=2, threads=3)
    assert filecmp.cmp(one.generation['patterns'], three.generation['patterns'], shallow=False)
    assert [fault.get('reset') for fault in one.faults] == [fault.get('reset') for fault in three.faults]


def arguments(tmp_path, engines, *extra):
    netlist, cells, memories = small.write_case(tmp_path, netlist=RESET)
    return ['--netlist', netlist, '--liberty', cells[0], '--macro-liberty', memories[0], '--engine', engines[0],
            '--work', str(tmp_path / 'work'), '--report', str(tmp_path / 'report.txt'), '--clock', 'clk',
            '--hold', 'test_mode=1', '--hold', 'scan_en=0', '--hold', 'rst_n=1', '--patterns', '64'] + list(extra)


def test_report_keeps_the_first_mode(tmp_path, engines):
    timing = re.compile(r'\d+(\.\d+)? s\b|seconds|peak memory|whole run')
    assert fault_coverage.main(arguments(tmp_path, engines, '--atpg', engines[1])) == 0
    alone = [line for line in (tmp_path / 'report.txt').read_text().splitlines() if not timing.search(line)]
    assert fault_coverage.main(arguments(tmp_path, engines, '--atpg', engines[1], '--reset', 'rst_n=0')) == 0
    text = (tmp_path / 'report.txt').read_text()
    head, _, tail = text.partition('Reset capture (second test mode)')
    assert [line for line in head.splitlines() if not timing.search(line)] == alone + ['']
    assert 'coverage with the reset capture' in tail


def test_reset_capture_errors_stop_the_run(tmp_path, engines):
    assert fault_coverage.main(arguments(tmp_path, engines, '--reset', 'rst_n=0')) == 1
    assert fault_coverage.main(arguments(tmp_path, engines, '--atpg', engines[1], '--reset', 'reset_n=0')) == 1
    assert fault_coverage.main(arguments(tmp_path, engines, '--atpg', str(tmp_path / 'none'), '--reset',
                                         'rst_n=0')) == 1
    assert not (tmp_path / 'report.txt').exists()
