import itertools
import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import fault_coverage  # noqa: E402

CELLS = """
library (small) {
  cell (sg13g2_inv_1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
  cell (sg13g2_and2_1) {
    pin (X) { direction : output; function : "A*B"; }
    pin (A) { direction : input; }
    pin (B) { direction : input; }
  }
  cell (sg13g2_xor2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (X) { direction : output; function : "(A^B)"; }
  }
  cell (sg13g2_mux2_1) {
    pin (A0) { direction : input; }
    pin (A1) { direction : input; }
    pin (S) { direction : input; }
    pin (X) { direction : output; function : "(!S*A0)+(S*A1)"; }
  }
  cell (sg13g2_tiehi) {
    pin (L_HI) { direction : "output"; function : "1"; }
  }
  cell (sg13g2_tielo) {
    pin (L_LO) { direction : "output"; function : "0"; }
  }
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ,IQN) {
      clear : "RESET_B'";
      clocked_on : "CLK";
      next_state : "(SCE*SCD)+(SCE'*D)";
    }
    pin (Q) { direction : output; function : "IQ"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
    test_cell () {
      pin (Q) { direction : output; function : "IQ"; }
      ff (IQ,IQN) { clear : "RESET_B'"; clocked_on : "CLK"; next_state : "D"; }
    }
  }
  cell (sg13g2_slgcp_1) {
    statetable ("CLK GATE SCE", "int_GATE") {
      table : "L L L : - : L,\\
               L L H : - : H,\\
               L H L : - : H,\\
               L H H : - : H,\\
               H - - : - : N";
    }
    pin (int_GATE) { direction : "internal"; internal_node : "int_GATE"; }
    pin (GCLK) { direction : "output"; state_function : "CLK * int_GATE"; }
    pin (CLK) { direction : "input"; clock : true; }
    pin (GATE) { direction : "input"; }
    pin (SCE) { direction : "input"; }
  }
}
"""

MEMORY = """
library (memory) {
  cell (test_memory) {
    pin (CLK) { direction : input; }
    bus (DIN) { direction : input; }
    bus (DOUT) { direction : output; }
  }
}
"""

# two scan flip-flops, the second behind a clock gate and a reset bypass, a memory output as the X
# source, a tie in use and one that is not, and a x & ~x structure
NETLIST = """
module small (clk, rst_n, scan_en, test_mode, a, b, scan_in, scan_out, y);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input a;
 input b;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;

 wire one;
 sg13g2_tiehi tie_high (.L_HI(one));
 sg13g2_tielo tie_low (.L_LO(zero));
 sg13g2_buf_1 clock_buffer (.A(clk), .X(clock_leaf));
 sg13g2_slgcp_1 clock_gate (.GATE(a), .SCE(scan_en), .CLK(clock_leaf), .GCLK(gated_clock));
 sg13g2_sdfrbpq_1 first (.Q(q1), .CLK(clock_leaf), .RESET_B(rst_n), .D(d1), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 second (.Q(scan_out[0]), .CLK(gated_clock), .RESET_B(second_reset), .D(d2), .SCD(q1),
    .SCE(scan_en));
 sg13g2_mux2_1 reset_bypass (.A0(q1), .A1(rst_n), .S(test_mode), .X(second_reset));
 test_memory memory (.CLK(clk), .DIN({q1}), .DOUT({unknown}));
 sg13g2_inv_1 invert (.A(q1), .Y(q1_n));
 sg13g2_nand2_1 redundant (.A(q1), .B(q1_n), .Y(always_one));
 sg13g2_nand2_1 use_b (.A(always_one), .B(b), .Y(b_n));
 sg13g2_and2_1 mask (.A(unknown), .B(a), .X(masked));
 sg13g2_xor2_1 join (.A(b_n), .B(masked), .X(d1));
 sg13g2_mux2_1 select (.A0(scan_out[0]), .A1(b), .S(a), .X(d2));
 sg13g2_and2_1 output_gate (.A(q1), .B(one), .X(y));
 sg13g2_and2_1 tied_off (.A(zero), .B(b), .X(dead));
endmodule
"""

HOLDS = {'test_mode': 1, 'scan_en': 0, 'rst_n': 1}


# three-valued reference, written apart from the front end: 0, 1 or None for unknown

def v_not(x):
    return None if x is None else 1 - x


def v_and(*values):
    if 0 in values:
        return 0
    return None if None in values else 1


def v_or(*values):
    if 1 in values:
        return 1
    return None if None in values else 0


def v_xor(x, y):
    return None if x is None or y is None else x ^ y


def v_mux(select, low, high):
    if select is None:
        return low if low == high else None
    return high if select else low


def reference(fault, a, b, scan_in, state1, state2):
    def at(instance, pin, value):
        if fault is not None and fault[:2] == (instance, pin):
            return fault[2]
        return value

    rst_n, scan_en, test_mode = 1, 0, 1
    one = at('tie_high', 'L_HI', 1)
    zero = at('tie_low', 'L_LO', 0)
    q1 = at('first', 'Q', v_and(state1, at('first', 'RESET_B', rst_n)))
    second_reset = at('reset_bypass', 'X', v_mux(at('reset_bypass', 'S', test_mode), at('reset_bypass', 'A0', q1),
                                                 at('reset_bypass', 'A1', rst_n)))
    q2 = at('second', 'Q', v_and(state2, at('second', 'RESET_B', second_reset)))
    q1_n = at('invert', 'Y', v_not(at('invert', 'A', q1)))
    always_one = at('redundant', 'Y', v_not(v_and(at('redundant', 'A', q1), at('redundant', 'B', q1_n))))
    b_n = at('use_b', 'Y', v_not(v_and(at('use_b', 'A', always_one), at('use_b', 'B', b))))
    masked = at('mask', 'X', v_and(at('mask', 'A', None), at('mask', 'B', a)))
    d1 = at('join', 'X', v_xor(at('join', 'A', b_n), at('join', 'B', masked)))
    d2 = at('select', 'X', v_mux(at('select', 'S', a), at('select', 'A0', q2), at('select', 'A1', b)))
    y = at('output_gate', 'X', v_and(at('output_gate', 'A', q1), at('output_gate', 'B', one)))
    at('tied_off', 'X', v_and(at('tied_off', 'A', zero), at('tied_off', 'B', b)))

    capture1 = v_and(at('first', 'RESET_B', rst_n),
                     v_mux(at('first', 'SCE', scan_en), at('first', 'D', d1), at('first', 'SCD', scan_in)))
    enable = at('clock_gate', 'int_GATE', v_or(at('clock_gate', 'GATE', a), at('clock_gate', 'SCE', scan_en)))
    next2 = v_mux(at('second', 'SCE', scan_en), at('second', 'D', d2), at('second', 'SCD', q1))
    capture2 = v_and(at('second', 'RESET_B', second_reset), v_mux(enable, state2, next2))
    return capture1, capture2, q2, y


def detectable(fault):
    for inputs in itertools.product((0, 1), repeat=5):
        good = reference(None, *inputs)
        bad = reference(fault, *inputs)
        if any(g is not None and f is not None and g != f for g, f in zip(good, bad)):
            return True
    return False


@pytest.fixture(scope='module')
def engine(tmp_path_factory):
    path = str(tmp_path_factory.mktemp('engine') / 'fault_sim')
    subprocess.run(['g++', '-O2', '-std=c++17', '-pthread', '-o', path, os.path.join(HERE, 'fault_sim.cc')],
                   check=True)
    return path


def write_case(tmp_path, netlist=NETLIST, cells=CELLS):
    (tmp_path / 'small.v').write_text(netlist)
    (tmp_path / 'cells.lib').write_text(cells)
    (tmp_path / 'memory.lib').write_text(MEMORY)
    return str(tmp_path / 'small.v'), [str(tmp_path / 'cells.lib')], [str(tmp_path / 'memory.lib')]


def build(tmp_path, **changes):
    netlist, cells, memories = write_case(tmp_path, **changes)
    return fault_coverage.build(netlist, cells, memories, HOLDS, ['clk'], 'scan_en', 'scan_in', 'scan_out')


def arguments(tmp_path, engine, *extra):
    netlist, cells, memories = write_case(tmp_path)
    return ['--netlist', netlist, '--liberty', cells[0], '--macro-liberty', memories[0], '--engine', engine,
            '--work', str(tmp_path / 'work'), '--report', str(tmp_path / 'report.txt'), '--clock', 'clk',
            '--hold', 'test_mode=1', '--hold', 'scan_en=0', '--hold', 'rst_n=1', '--patterns', '256'] + list(extra)


def test_capture_faults_match_exhaustive_reference(tmp_path, engine):
    model = build(tmp_path)
    fault_coverage.simulate(model, engine, str(tmp_path / 'work'), 0, 1, 2, exhaustive=True)
    simulated = {(f['instance'], f['pin'], f['value']): f['first'] >= 0 for f in model.faults if f['group'] == 'capture'}
    expected = {fault: detectable(fault) for fault in simulated}
    assert simulated == expected
    assert not simulated[('redundant', 'Y', 1)]
    assert not simulated[('use_b', 'A', 1)]
    assert not simulated[('tied_off', 'X', 0)]
    assert simulated[('use_b', 'A', 0)]
    assert simulated[('tie_high', 'L_HI', 0)]
    assert simulated[('reset_bypass', 'S', 0)]
    assert simulated[('clock_gate', 'GATE', 0)]
    assert not simulated[('second', 'RESET_B', 1)]
    assert sum(simulated.values()) == 39
    assert len(simulated) - sum(simulated.values()) == 35


def test_structural_classes(tmp_path):
    model = build(tmp_path)
    flush = {(f['instance'], f['pin'], f['value']) for f in model.faults if f['group'] == 'flush'}
    expected = {('clock_buffer', pin, value) for pin in ('A', 'X') for value in (0, 1)}
    expected |= {('clock_gate', pin, value) for pin in ('CLK', 'GCLK') for value in (0, 1)}
    expected |= {('clock_gate', 'int_GATE', 0)}
    expected |= {(flop, pin, value) for flop in ('first', 'second') for pin in ('CLK', 'Q', 'SCD') for value in (0, 1)}
    expected |= {('first', 'SCE', 0), ('second', 'SCE', 0)}
    assert flush == expected
    assert [(f['instance'], f['pin'], f['value']) for f in model.faults if f['group'] == 'not modelled'] == \
        [('clock_gate', 'SCE', 0)]
    assert len(model.faults) == 98


def test_run_writes_report(tmp_path, engine):
    assert fault_coverage.main(arguments(tmp_path, engine, '--expect-faults', '98')) == 0
    text = (tmp_path / 'report.txt').read_text()
    assert 'coverage ' in text and 'neither proven redundant nor shown testable' in text


def test_fault_count_that_disagrees_fails(tmp_path, engine):
    assert fault_coverage.main(arguments(tmp_path, engine, '--expect-faults', '99')) == 1


def test_unknown_cell_fails(tmp_path):
    netlist = NETLIST.replace('sg13g2_and2_1 tied_off', 'sg13g2_and2_9 tied_off')
    with pytest.raises(fault_coverage.spare_faults.TallyError, match='sg13g2_and2_9'):
        build(tmp_path, netlist=netlist)
    netlist = NETLIST.replace('test_memory memory', 'other_memory memory')
    with pytest.raises(fault_coverage.ModelError, match='other_memory'):
        build(tmp_path, netlist=netlist)


def test_unparsed_statement_fails(tmp_path):
    netlist = NETLIST.replace('sg13g2_inv_1 invert (.A(q1), .Y(q1_n));', 'sg13g2_inv_1 invert .A(q1), .Y(q1_n);')
    with pytest.raises(fault_coverage.spare_faults.TallyError, match='unparsed statement'):
        build(tmp_path, netlist=netlist)


def test_unparsed_function_fails(tmp_path):
    cells = CELLS.replace('function : "(A^B)"', 'function : "(A^B"')
    with pytest.raises(fault_coverage.ModelError, match='cannot parse function'):
        build(tmp_path, cells=cells)
    cells = CELLS.replace('function : "A*B"', 'function : "A*%B"')
    with pytest.raises(fault_coverage.ModelError, match='cannot parse function'):
        build(tmp_path, cells=cells)


def test_loop_fails_in_the_engine(tmp_path, engine):
    netlist = NETLIST.replace('.A(always_one), .B(b), .Y(b_n)', '.A(b_n), .B(b), .Y(b_n)')
    netlist = netlist.replace('.Y(always_one)', '.Y(spare_net)')
    model = build(tmp_path, netlist=netlist)
    with pytest.raises(fault_coverage.ModelError, match='loops'):
        fault_coverage.simulate(model, engine, str(tmp_path / 'work'), 64, 1, 1)


def test_clock_into_data_fails(tmp_path):
    netlist = NETLIST.replace('.A1(b), .S(a)', '.A1(clock_leaf), .S(a)')
    with pytest.raises(fault_coverage.ModelError, match='not a clock pin'):
        build(tmp_path, netlist=netlist)
