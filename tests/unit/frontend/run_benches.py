#!/usr/bin/env python3
"""Build and run the front-end unit testbenches; each also runs once on a corrupted input."""

import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
BUILD = os.path.join(ROOT, 'build', 'frontend')
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)
KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'verilog')
CELLS = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'verilog')

# Every bench has clock gates, which take the kit's model of the gate cell
GATE = 'clock_gate'
CELL_MODELS = [os.path.join(CELLS, name + '.v') for name in ('sg13g2_stdcell', 'sg13g2_udp')]

CORDIC = ['compressor_4to2', 'compressor_8to2', 'cordic_exact_stage', 'cordic_linear_stage',
          'cordic_gain', 'cordic_derot']
FIFO = ['reset_sync', 'reset_ctrl', 'sync_cell', 'in_fifo']
STREAM = FIFO + CORDIC + ['hold_register', 'pkt_decoder', 'phase_accum', 'ds_out', 'capture',
                          'frontend', 'sram_256x32', 'sram_256x64', 'sample_history',
                          'pilot_ref', 'gram_store']
MACROS = [os.path.join(KIT, name + '.v') for name in
          ('RM_IHPSG13_1P_256x32_c2_bm_bist', 'RM_IHPSG13_1P_256x64_c2_bm_bist',
           'RM_IHPSG13_1P_core_behavioral_bm_bist')]

BENCHES = {
    'cordic_tb': CORDIC,
    'fifo_tb': FIFO,
    'frontend_tb': STREAM,
}


def run(command, log=None):
    print('+ ' + ' '.join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if log:
        with open(log, 'w') as handle:
            handle.write(result.stdout + result.stderr)
    return result


def build(bench, modules):
    sources = [os.path.join('rtl', name + '.sv') for name in [GATE] + modules]
    if bench == 'frontend_tb':
        sources += MACROS
    sources.append(os.path.join(HERE, bench + '.sv'))
    for model in CELL_MODELS:
        sources += ['-v', model]
    command = ['verilator', '--binary', '--timing', '-j', '4', '-Wno-fatal', '-Wno-style',
               '-Wno-lint', '-Wno-SPECIFYIGN', '--timescale', '1ns/1ps', '--x-initial', 'unique',
               '--x-assign', 'unique', '+define+FUNCTIONAL', '-Mdir', os.path.join(BUILD, bench),
               '--top-module', bench] + sources
    result = run(command, os.path.join(BUILD, bench + '_build.log'))
    return result.returncode == 0


def simulate(bench, arguments, expect_pass):
    binary = os.path.join(BUILD, bench, 'V' + bench)
    result = run([binary, '+verilator+rand+reset+2', '+verilator+seed+7'] + arguments)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    for line in lines:
        if not line.startswith('- '):
            print('  ' + line)
    verdict = [line for line in lines if line.startswith('BENCH ')]
    passed = bool(verdict) and verdict[-1] == 'BENCH PASS' and result.returncode == 0
    return passed == expect_pass


def main():
    start = time.time()
    for path in CELL_MODELS + MACROS:
        if not os.path.isfile(path):
            print('FAIL missing ' + path)
            print('run_benches: FAIL')
            return 1
    os.makedirs(BUILD, exist_ok=True)
    vectors = os.path.join(BUILD, 'cordic_vectors.hex')
    bad_vectors = os.path.join(BUILD, 'cordic_bad.hex')
    case = os.path.join(BUILD, 'frontend_case.txt')
    bad_case = os.path.join(BUILD, 'frontend_bad.txt')
    steps = [
        ['python3', os.path.join(HERE, 'cordic_vectors.py'), vectors],
        ['python3', os.path.join(HERE, 'cordic_vectors.py'), '--corrupt', '777', bad_vectors],
        ['python3', os.path.join(HERE, 'frontend_cases.py'), case],
        ['python3', os.path.join(HERE, 'frontend_cases.py'), '--corrupt', '3', bad_case],
        ['python3', os.path.join(HERE, 'cordic_accuracy.py')],
    ]
    passed = 0
    failed = 0
    for step in steps:
        result = run(step)
        print(result.stdout.rstrip())
        if result.returncode != 0:
            print('FAIL ' + ' '.join(step))
            failed += 1
        elif 'cordic_accuracy' in step[1]:
            print('ok   cordic_accuracy (must pass)')
            passed += 1
    runs = [
        ('cordic_tb', ['+vectors=' + vectors], True),
        ('cordic_tb', ['+vectors=' + bad_vectors], False),
        ('fifo_tb', [], True),
        ('fifo_tb', ['+corrupt'], False),
        ('frontend_tb', ['+case=' + case], True),
        ('frontend_tb', ['+case=' + bad_case], False),
    ]
    built = {}
    for bench, arguments, expect_pass in runs:
        if bench not in built:
            built[bench] = build(bench, BENCHES[bench])
        label = '%s %s (%s)' % (bench, ' '.join(arguments), 'must pass' if expect_pass else 'must fail')
        if built[bench] and simulate(bench, arguments, expect_pass):
            print('ok   ' + label, flush=True)
            passed += 1
        else:
            print('FAIL ' + label, flush=True)
            failed += 1
    print('%d passed, %d failed after %d s' % (passed, failed, time.time() - start))
    print('run_benches: ' + ('FAIL' if failed else 'PASS'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
