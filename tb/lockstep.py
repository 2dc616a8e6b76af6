#!/usr/bin/env python3
# Lockstep check of a changed design

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# macros of one color slice, by path inside the slice
SLICE_MACROS = [
    ('u_cluster_list.u_ram', 'fakeram_256x128'),
    ('u_tile_map.u_ram', 'fakeram_256x128'),
    ('u_lens_a.u_ram', 'fakeram_256x64'),
    ('u_lens_b.u_ram', 'fakeram_256x64'),
    ('u_render.g_gen[{generator}].u_drive.u_ram', 'fakeram_256x64'),
    ('u_detect.u_row_store.u_ram', 'fakeregfile_128x64'),
]
COLORS = 3

# macro ports as clock, enable, other input pins and read data
MACRO_PORTS = {
    'fakeram_256x128': [('clk', 'ce_in', ['we_in', 'addr_in', 'wd_in'], 'rd_out')],
    'fakeram_256x64': [('clk', 'ce_in', ['we_in', 'addr_in', 'wd_in'], 'rd_out')],
    'fakeregfile_128x64': [('rclk', 'ren_in', ['raddr_in'], 'rdata_out'),
                           ('wclk', 'wen_in', ['waddr_in', 'wdata_in', 'wmask_in'], None)],
}

# Register port, compared at each rising acknowledge
REGISTER_CLOCK = 'reg_clk'
REGISTER_RESET = 'reg_rst_n'
REGISTER_ACK = 'reg_ack'
REGISTER_DATA = 'reg_rdata'

# words that copy b may fall behind on an input stream
FEED_DEPTH = 64

# Planted differences for the reference copy, each a list of file, old text and new text
TOP = 'rtl/chiniot_lse.sv'
FRONT = 'rtl/lse_render_front.sv'
FIFO = 'rtl/lse_out_fifo.sv'
PORT = 'rtl/lse_reg_port.sv'
REGBANK = 'rtl/lse_regbank.sv'
SLICE = 'rtl/lse_color.sv'
ALLOCATOR = 'rtl/lse_allocator.sv'
PLANTS = {
    'phase-bit': [(TOP, '  assign phase_g_data = phase_data[1];',
                   '  assign phase_g_data = {phase_data[1][10 * GENERATORS - 1:11], ~phase_data[1][10], '
                   'phase_data[1][9:0]};')],
    'line-ready-late': [(FRONT, '  logic [1:0]  lines_next;\n',
                         '  logic [1:0]  lines_next;\n  logic        room_before;\n'),
                        (FRONT, "    end else if (!rst_n) begin\n      line_ready <= 1'b0;\n",
                         "    end else if (!rst_n) begin\n      line_ready <= 1'b0;\n      room_before <= 1'b0;\n"),
                        (FRONT, "      line_ready <= (lines_next + 2'(line_ready)) <= 2'd1;\n",
                         "      room_before <= (lines_next + 2'(line_ready)) <= 2'd1;\n"
                         "      line_ready <= ((lines_next + 2'(line_ready)) <= 2'd1) & room_before;\n")],
    'phase-late': [(FIFO, '  assign direct = push & store_empty & (~out_valid | pop);', "  assign direct = 1'b0;"),
                   (FIFO, '  assign refill = pop & ~store_empty;',
                    '  assign refill = (pop | ~out_valid) & ~store_empty;')],
    'frames-bit': [(REGBANK, 'REG_FRAMES: read_data[15:0] = frames;', 'REG_FRAMES: read_data[15:1] = frames[15:1];')],
    'write-ack': [(PORT, "        reg_ack <= 1'b1;\n", "        reg_ack <= ~x_write;\n")],
    'scan-level': [(TOP, "  assign scan_out = '0;", "  assign scan_out = {7'd0, top_rst_n};")],

    # Two of sign-off's control mutants, each in the one color slice where it was drawn
    'cluster-claim': [(SLICE, '  assign mem_cl = mem_req && mem_sel == MEM_CLUSTER_LIST;',
                       '  assign mem_cl = mem_req && (COLOR == 0 || mem_sel == MEM_CLUSTER_LIST);')],
    'lens-grant': [(ALLOCATOR, 'module lse_allocator (', 'module lse_allocator #(\n  parameter int COLOR = 0\n) ('),
                   (ALLOCATOR, '        LENS: begin\n          if (ln_req && ln_gnt) begin',
                    '        LENS: begin\n          if (ln_req && (ln_gnt || COLOR == 1)) begin'),
                   (SLICE, '  lse_allocator u_alloc (', '  lse_allocator #(\n    .COLOR(COLOR)\n  ) u_alloc (')],
}

PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print('lockstep: ' + text, flush=True)


def give_up(text):
    print('lockstep: ' + text, file=sys.stderr, flush=True)
    sys.exit(2)


def read_sources(folder, names):
    missing = [name for name in names if not (folder / name).is_file()]
    if missing:
        give_up(f'{folder} has no {", ".join(missing)}')
    return {name: (folder / name).read_text() for name in names}


def model_names(folder):
    models = sorted(str(path.relative_to(folder)) for path in (folder / 'tb/models').glob('*.sv'))
    if not models:
        give_up(f'no SRAM or clock-gate models in {folder / "tb/models"}')
    return models


def working_tree():
    design = json.load(open(ROOT / 'design.json'))
    return design, read_sources(ROOT, design['files'] + model_names(ROOT))


# Sources of the reference release, listed by its own design.json
def reference_tree(folder, design):
    if not (folder / 'design.json').is_file():
        give_up(f'{folder} has no design.json')
    reference = json.load(open(folder / 'design.json'))
    if reference['top'] != design['top']:
        give_up(f'the reference top is {reference["top"]}, the design top {design["top"]}')
    return read_sources(folder, reference['files'] + model_names(folder))


def renamed(text, names, tag):
    for name in sorted(names, key=len, reverse=True):
        text = re.sub(r'\b%s\b' % name, name + '_' + tag, text)
    return text


def top_header(sources, top):
    text = next(text for text in sources.values() if re.search(r'^module %s\b' % top, text, re.M))
    return text[text.index('module ' + top):text.index(');') + 2]


def gate_fault(spec, sources):
    instance, term = spec.split('=', 1)
    name = 'rtl/lse_color.sv'
    text = sources.get(name, '')
    found = re.findall(r'lse_ram_\w+\s+%s\s*\(\s*\.clk\(clk\),' % re.escape(instance), text)
    if len(found) != 1:
        give_up(f'no single macro wrapper {instance} on clk in {name}')
    old = found[0]
    clock = f'{instance.removeprefix("u_")}_fault_clk'

    # A second gate in front of the wrapper, open in color 0 only on the
    # chosen term, leaves the macro's ce_in as it was but not its clock.
    new = (f'logic {clock};\n\n'
           f'  lse_clock_gate u_gate_fault (\n'
           f'    .clk(clk),\n'
           f'    .enable(COLOR != 0 || ({term})),\n'
           f'    .rst_n(rst_n),\n'
           f'    .test_enable(scan_en),\n'
           f'    .gclk({clock})\n'
           f'  );\n\n  ' + old.replace('.clk(clk)', f'.clk({clock})'))
    return name, old, new


def model_widths(sources):
    widths = {}
    words = {}
    for model in MACRO_PORTS:
        text = next(text for text in sources.values() if re.search(r'^module %s\b' % model, text, re.M))
        for high, port in re.findall(r'^\s*(?:input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)', text, re.M):
            widths[model, port] = int(high) + 1 if high else 1
        words[model] = int(re.search(r'\bmemory\s*\[(\d+)\]', text).group(1))
    return widths, words


def macro_list(generators):
    macros = []
    for color in range(COLORS):
        for inside, model in SLICE_MACROS:
            for generator in range(generators) if '{generator}' in inside else [None]:
                macros.append((f'g_color[{color}].u_slice.' + inside.format(generator=generator), model))
    return macros


# Compare the macros at every access and at the end, or at the end alone
def macro_checks(macros, widths, words, labels, accesses):
    lines = ['']
    counters = ('pin_differences', 'value_differences', 'gate_closed') if accesses else ()
    for counter in counters + ('array_differences', 'words_used'):
        lines.append(f'  int {counter} = 0;')
    if accesses:
        lines += macro_accesses(macros, widths, labels)
    return lines + macro_arrays(macros, words, labels, accesses)


def macro_accesses(macros, widths, labels):
    lines = ['', '  // macro pins at every access, closed gates of both copies']
    lines += ['  longint accesses_a = 0;', '  longint accesses_b = 0;', '  bit access_a;', '  bit access_b;']
    sample = ['  always @(posedge clk) begin']
    check = ['  always @(negedge clk) begin']
    number = 0
    for path, model in macros:
        for clock, enable, pins, read in MACRO_PORTS[model]:
            width = sum(widths[model, pin] for pin in [enable] + pins)
            lines.append(f'  logic [{width - 1}:0] sampled_a_{number}, sampled_b_{number};')
            lines.append(f'  int rises_a_{number} = 0, rises_b_{number} = 0;')
            for tag, copy in (('a', 'u_design'), ('b', 'u_other')):
                lines.append(f'  always @(posedge {copy}.{path}.{clock}) rises_{tag}_{number}++;')
                joined = ', '.join(f'{copy}.{path}.{pin}' for pin in [enable] + pins)
                sample.append(f'    sampled_{tag}_{number} = {{{joined}}};')

            # compare where either copy accessed
            read_a = f'u_design.{path}.{read}' if read else "1'b0"
            read_b = f'u_other.{path}.{read}' if read else "1'b0"
            label = f'{path}.{clock}'
            shown = (f'"LOCKSTEP %0t pins of {label}: {labels[0]} access %b pins %h read %h, '
                     f'{labels[1]} access %b pins %h read %h", $time, '
                     f'access_a, sampled_a_{number}, {read_a}, access_b, sampled_b_{number}, {read_b}')
            check += [
                f'    access_a = rises_a_{number} != 0 && sampled_a_{number}[{width - 1}];',
                f'    access_b = rises_b_{number} != 0 && sampled_b_{number}[{width - 1}];',
                f'    accesses_a += access_a;',
                f'    accesses_b += access_b;',
                f'    if ((access_a || access_b) && (access_a != access_b',
                f'        || sampled_a_{number} !== sampled_b_{number} || {read_a} !== {read_b})) begin',
                f'      pin_differences++;',
                f'      if (access_a && access_b) value_differences++;',
                f'      if (pin_differences <= 5 || (access_a && access_b && value_differences <= 3))',
                f'        $display({shown});',
                f'    end',
            ]

            # see each gate open while its enable is high
            for tag, name in (('a', labels[0]), ('b', labels[1])):
                check += [
                    f'    if (sampled_{tag}_{number}[{width - 1}] && rises_{tag}_{number} == 0) begin',
                    f'      gate_closed++;',
                    f'      if (gate_closed <= 5)',
                    f'        $display("LOCKSTEP %0t gate closed at {label} of the {name} copy with {enable} high",',
                    f'                 $time);',
                    f'    end',
                ]
            check += [f'    rises_a_{number} = 0;', f'    rises_b_{number} = 0;']
            number += 1
    return lines + [''] + sample + ['  end', ''] + check + ['  end', '']


def macro_arrays(macros, words, labels, accesses):
    lines = ['', '  // every word of every macro at the end', '  final begin']
    total = 0
    for path, model in macros:
        total += words[model]
        lines += [
            f'    for (int word = 0; word < {words[model]}; word++) begin',
            f'      if (u_design.{path}.memory[word] !== u_other.{path}.memory[word]) begin',
            f'        array_differences++;',
            f'        if (array_differences <= 5)',
            f'          $display("LOCKSTEP word %0d of {path}: {labels[0]} %h {labels[1]} %h",',
            f'                   word, u_design.{path}.memory[word], u_other.{path}.memory[word]);',
            f'      end',
            f"      if (u_design.{path}.memory[word] != 0 || u_other.{path}.memory[word] != 0) words_used++;",
            f'    end',
        ]
    if accesses:
        lines.append(f'    $display("LOCKSTEP macros: %0d pin differences, %0d at common accesses, %0d array '
                     f'differences, %0d gate-closed, %0d and %0d accesses, %0d of {total} words in use", '
                     f'pin_differences, value_differences, array_differences, gate_closed, accesses_a, accesses_b, '
                     f'words_used);')
    else:
        lines.append(f'    $display("LOCKSTEP macro arrays: %0d array differences, %0d of {total} words in use", '
                     f'array_differences, words_used);')
    lines.append('  end')
    return lines


# Build the bench around the sources in Verilator, False if it fails
def build_bench(out, bench, files):
    if not shutil.which('verilator'):
        return False
    build = ['verilator', '--binary', '--timing', '--timescale', bench.get('timescale', '1ns/1ps'),
             '-Wno-fatal', '-Wno-lint', '-Wno-style', '-j', '4', '--Mdir', str(out / 'obj'),
             '--top-module', bench['top']] + files + [str(ROOT / name) for name in bench['files']]
    with open(out / 'build.log', 'w') as log:
        return subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode == 0


# Feed and pairing modules of the stream comparison
STREAM_MODULES = r"""
module lockstep_feed #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 64
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             valid,
  input  logic [WIDTH-1:0] word,
  input  logic             ready_a,
  input  logic             ready_b,
  output logic             valid_b,
  output logic [WIDTH-1:0] word_b
);

  logic [WIDTH-1:0] held [DEPTH];
  int head = 0;
  int count = 0;
  bit ahead = 1'b0;
  int overflows = 0;
  bit taken_a;
  bit taken_b;
  bit pop;
  bit push;
  bit reset_before = 1'b0;

  // Copy b takes the words that copy a took, in order and when it is ready.
  // A word that copy b takes first stays hidden from it until copy a takes it,
  // because the bench holds it until then.
  assign valid_b = count != 0 || (valid && !ahead);
  assign word_b = count != 0 ? held[head] : word;
  assign taken_a = valid && ready_a;
  assign taken_b = valid_b && ready_b;
  assign pop = taken_b && count != 0;
  assign push = taken_a && !ahead && !(taken_b && count == 0);

  // Drop what copy b has not taken once a reset ends. The copies may still
  // take words in the first cycles of the reset, before it reaches their logic.
  always @(posedge clock) begin
    reset_before <= !reset_n;
    if (reset_before && reset_n) begin
      head <= 0;
      count <= 0;
      ahead <= 1'b0;
    end else begin
      if (pop) head <= (head + 1) % DEPTH;
      if (push && count - int'(pop) == DEPTH) begin
        overflows++;
        if (overflows == 1) $display("LOCKSTEP %0t %m: copy b is %0d words behind, words dropped", $time, DEPTH);
      end else if (push) begin
        held[(head + count) % DEPTH] <= word;
      end
      count <= count + int'(push && count - int'(pop) < DEPTH) - int'(pop);
      if (taken_b && count == 0 && !taken_a) ahead <= 1'b1;
      else if (taken_a && ahead) ahead <= 1'b0;
    end
  end

endmodule

module lockstep_stream #(
  parameter string NAME = "",
  parameter string CLOCK = "clk",
  parameter int WIDTH = 1,
  parameter bit LEVEL = 1'b0
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             take_a,
  input  logic [WIDTH-1:0] word_a,
  input  logic             take_b,
  input  logic [WIDTH-1:0] word_b
);

  localparam int LIMIT = 1 << 16;

  logic [WIDTH-1:0] words_a [$];
  logic [WIDTH-1:0] words_b [$];
  longint cycles_a [$];
  longint cycles_b [$];
  logic [WIDTH-1:0] last_a;
  logic [WIDTH-1:0] last_b;
  longint cycle = 0;
  longint compared = 0;
  longint differing = 0;
  longint first = -1;
  longint first_a = 0;
  longint first_b = 0;
  longint shift_low = 0;
  longint shift_high = 0;
  longint dropped_a = 0;
  longint dropped_b = 0;
  longint cut_a = 0;
  longint cut_b = 0;
  bit reset_before = 1'b0;

  function automatic void pair(logic [WIDTH-1:0] from_a, longint at_a, logic [WIDTH-1:0] from_b, longint at_b);
    longint shift;
    shift = at_b - at_a;
    if (compared == 0 || shift < shift_low) shift_low = shift;
    if (compared == 0 || shift > shift_high) shift_high = shift;
    if (from_a !== from_b) begin
      if (differing == 0) begin
        first = compared;
        first_a = at_a;
        first_b = at_b;
      end
      differing++;
      if (differing <= 3)
        $display("LOCKSTEP %0t %s transfer %0d: %h at %s cycle %0d of copy a, %h at %0d of copy b", $time, NAME,
                 compared, from_a, CLOCK, at_a, from_b, at_b);
    end
    compared++;
  endfunction

  always @(posedge clock) begin
    bit now_a;
    bit now_b;

    // A reset loses the words in flight, and a shifted copy loses other ones,
    // so the pairing starts again once the reset ends.
    if (reset_before && !reset) begin
      cut_a += words_a.size();
      cut_b += words_b.size();
      words_a.delete();
      words_b.delete();
      cycles_a.delete();
      cycles_b.delete();
    end
    reset_before = reset;

    // a level output transfers each new value
    now_a = LEVEL ? cycle == 0 || word_a !== last_a : take_a;
    now_b = LEVEL ? cycle == 0 || word_b !== last_b : take_b;
    last_a = word_a;
    last_b = word_b;
    if (now_a && words_b.size() != 0) begin
      pair(word_a, cycle, words_b.pop_front(), cycles_b.pop_front());
    end else if (now_a) begin
      words_a.push_back(word_a);
      cycles_a.push_back(cycle);
    end
    if (now_b && words_a.size() != 0) begin
      pair(words_a.pop_front(), cycles_a.pop_front(), word_b, cycle);
    end else if (now_b) begin
      words_b.push_back(word_b);
      cycles_b.push_back(cycle);
    end

    // keep a copy that has stopped from filling the memory
    if (words_a.size() > LIMIT) begin
      void'(words_a.pop_front());
      void'(cycles_a.pop_front());
      dropped_a++;
    end
    if (words_b.size() > LIMIT) begin
      void'(words_b.pop_front());
      void'(cycles_b.pop_front());
      dropped_b++;
    end
    cycle++;
  end

  final begin
    $write("LOCKSTEP stream %s: %0d compared, %0d differing, first %0d at cycles %0d and %0d, ", NAME, compared,
           differing, first, first_a, first_b);
    $display("shift %0d to %0d %s cycles, %0d and %0d unmatched, %0d and %0d cut at resets", shift_low, shift_high,
             CLOCK, words_a.size() + dropped_a, words_b.size() + dropped_b, cut_a, cut_b);
  end

endmodule
"""


# Sort the ports into valid/ready streams, the register port and level outputs
def port_groups(ports):
    direction = {name: way for way, _, name in ports}
    streams = []
    for name, way in direction.items():
        prefix = name.removesuffix('_valid')
        if prefix == name or direction.get(prefix + '_ready', way) == way:
            continue
        payload = [other for other, other_way in direction.items()
                   if other.startswith(prefix + '_') and other_way == way and other != name]
        if not payload:
            give_up(f'the stream {prefix} has no data ports')
        streams.append((prefix, way, payload))
    if direction.get(REGISTER_ACK) != 'output' or direction.get(REGISTER_DATA) != 'output' \
            or direction.get(REGISTER_CLOCK) != 'input' or direction.get(REGISTER_RESET) != 'input':
        give_up(f'no register port {REGISTER_ACK} and {REGISTER_DATA} on {REGISTER_CLOCK} and {REGISTER_RESET}')
    taken = {REGISTER_ACK, REGISTER_DATA}
    for prefix, way, payload in streams:
        taken |= {prefix + '_valid', prefix + '_ready', *payload}
    levels = [name for name, way in direction.items() if way == 'output' and name not in taken]
    return streams, levels


# Feed copy b's input streams, ahead of its instance
def stream_feeds(streams, widths, clock, reset):
    lines = ['']
    for prefix, way, payload in streams:
        lines.append(f'  localparam int {prefix}_width = {" + ".join(f"$bits({name})" for name in payload)};')
    for prefix, way, payload in streams:
        if way != 'input':
            continue
        lines += ['', f'  logic fed_{prefix}_valid;', f'  logic [{prefix}_width-1:0] fed_{prefix}_word;']
        lines += [f'  logic {widths[name]} fed_{name};' for name in payload]
        lines += [
            f'  assign {{{", ".join("fed_" + name for name in payload)}}} = fed_{prefix}_word;',
            '',
            f'  lockstep_feed #(.WIDTH({prefix}_width), .DEPTH({FEED_DEPTH})) u_feed_{prefix} (',
            f'    .clock({clock}),',
            f'    .reset_n({reset}),',
            f'    .valid({prefix}_valid),',
            f'    .word({{{", ".join(payload)}}}),',
            f'    .ready_a({prefix}_ready),',
            f'    .ready_b(other_{prefix}_ready),',
            f'    .valid_b(fed_{prefix}_valid),',
            f'    .word_b(fed_{prefix}_word)',
            '  );',
        ]
    return lines + ['']


def stream_compare(streams, levels, clock, reset):
    lines = ['', '  // transfers of every stream in order']
    for prefix, way, payload in streams:
        word = '{' + ', '.join(payload) + '}'
        if way == 'input':
            other, word_b = f'fed_{prefix}_valid && other_{prefix}_ready', f'fed_{prefix}_word'
        else:
            other = f'other_{prefix}_valid && {prefix}_ready'
            word_b = '{' + ', '.join(f'other_{name}' for name in payload) + '}'
        lines += [
            f'  lockstep_stream #(.NAME("{prefix}"), .CLOCK("{clock}"), .WIDTH({prefix}_width)) u_stream_{prefix} (',
            f'    .clock({clock}),',
            f'    .reset(!{reset}),',
            f'    .take_a({prefix}_valid && {prefix}_ready),',
            f'    .word_a({word}),',
            f'    .take_b({other}),',
            f'    .word_b({word_b})',
            '  );',
            '',
        ]

    # read data at each rising acknowledge
    lines += [
        "  logic ack_before_a = 1'b0;",
        "  logic ack_before_b = 1'b0;",
        '',
        f'  always @(posedge {REGISTER_CLOCK}) begin',
        f'    ack_before_a <= {REGISTER_ACK};',
        f'    ack_before_b <= other_{REGISTER_ACK};',
        '  end',
        '',
        f'  lockstep_stream #(.NAME("{REGISTER_DATA}"), .CLOCK("{REGISTER_CLOCK}"), .WIDTH($bits({REGISTER_DATA}))) '
        f'u_stream_register (',
        f'    .clock({REGISTER_CLOCK}),',
        f'    .reset(!{REGISTER_RESET}),',
        f'    .take_a({REGISTER_ACK} && !ack_before_a),',
        f'    .word_a({REGISTER_DATA}),',
        f'    .take_b(other_{REGISTER_ACK} && !ack_before_b),',
        f'    .word_b(other_{REGISTER_DATA})',
        '  );',
    ]

    # distinct values of the level outputs
    for name in levels:
        level_clock = REGISTER_CLOCK if name.startswith('reg_') else clock
        lines += [
            '',
            f'  lockstep_stream #(.NAME("{name}"), .CLOCK("{level_clock}"), .WIDTH($bits({name})), .LEVEL(1\'b1)) '
            f'u_level_{name} (',
            f'    .clock({level_clock}),',
            "    .reset(1'b0),",
            "    .take_a(1'b0),",
            f'    .word_a({name}),',
            "    .take_b(1'b0),",
            f'    .word_b(other_{name})',
            '  );',
        ]
    lines += [
        '',
        '  longint cycles = 0;',
        f'  always @(posedge {clock}) cycles++;',
        f'  final $display("LOCKSTEP %0d {clock} cycles, stream comparison", cycles);',
    ]
    return lines


def cycle_compare(outputs, labels, clock):
    lines = ['', '  // compare every output after every edge of its clock']
    lines += ['  int differences = 0;', '  int cycles = 0;', '  longint samples = 0;']
    for edge, group in ((clock, [name for name in outputs if not name.startswith('reg_')]),
                        (REGISTER_CLOCK, [name for name in outputs if name.startswith('reg_')])):
        lines.append(f'  always @(negedge {edge}) begin')
        if edge == clock:
            lines.append('    cycles++;')
        lines.append(f'    samples += {len(group)};')
        for name in group:
            lines.append(f'    if ({name} !== other_{name}) begin')
            lines.append('      differences++;')
            lines.append(f'      if (differences <= 5) $display("LOCKSTEP %0t {name} {labels[0]} %h {labels[1]} %h", '
                         f'$time, {name}, other_{name});')
            lines.append('    end')
        lines.append('  end')
    lines.append(f'  final $display("LOCKSTEP %0d {clock} cycles, %0d output samples, %0d differences", cycles, '
                 f'samples, differences);')
    return lines


def wrapper(header, top, labels, checks, compare, clock, reset):
    ports = re.findall(r'^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)', header, re.M)
    widths = {name: width for _, width, name in ports}
    parameters = re.findall(r'parameter\s+\w+\s+(\w+)\s*=', header)
    overrides = ', '.join(f'.{name}({name})' for name in parameters)
    overrides = f'#({overrides}) ' if overrides else ''
    lines = [header, '']

    # second copy's outputs
    for direction, width, name in ports:
        if direction == 'output':
            lines.append(f'  logic {width} other_{name};')

    # In stream mode copy b takes its input streams from the feeds.
    fed = set()
    if compare == 'stream':
        streams, levels = port_groups(ports)
        for prefix, way, payload in streams:
            if way == 'input':
                fed |= {prefix + '_valid', *payload}
        lines += stream_feeds(streams, widths, clock, reset)
    same = ', '.join(f'.{name}({name})' for _, _, name in ports)
    other = ', '.join(f'.{name}({"other_" + name if direction == "output" else "fed_" + name if name in fed else name})'
                      for direction, _, name in ports)
    lines.append(f'  {top}_a {overrides}u_design ({same});')
    lines.append(f'  {top}_b {overrides}u_other ({other});')

    if compare == 'stream':
        lines += stream_compare(streams, levels, clock, reset)
    else:
        lines += cycle_compare([name for direction, _, name in ports if direction == 'output'], labels, clock)
    lines += checks
    lines.append('endmodule')
    text = '\n'.join(lines) + '\n'
    return text + STREAM_MODULES if compare == 'stream' else text


# Plusargs of one run, with exactly one clock period
def run_plusargs(entry, period):
    plusargs = [word for word in entry.split() if not word.startswith('+verilator+rand+reset')]
    if not any(word.startswith('+period_ns=') for word in plusargs):
        plusargs.append(f'+period_ns={period}')
    return plusargs


STREAM_LINE = re.compile(r'LOCKSTEP stream (\w+): (\d+) compared, (\d+) differing, first (-?\d+) at cycles (\d+) and '
                         r'(\d+), shift (-?\d+) to (-?\d+) (\w+) cycles, (\d+) and (\d+) unmatched, (\d+) and (\d+) '
                         r'cut at resets')


def run_entry(entry, binary, place, out, period, timeout, stop, compare):
    plusargs = run_plusargs(entry, period)
    shown = [word for word in plusargs if not word.startswith('+period_ns=')]
    name = '_'.join(word.strip('+').replace('=', '-') for word in shown)
    result = {'plusargs': ' '.join(shown), 'skipped': stop.is_set()}
    if result['skipped']:
        return result
    say(f'{result["plusargs"]} started')
    started = time.time()
    try:
        process = subprocess.run([binary] + plusargs, cwd=place, capture_output=True, text=True, timeout=timeout)
        output = process.stdout + process.stderr
        returncode = process.returncode
    except subprocess.TimeoutExpired as error:
        output = ''.join(part.decode() if isinstance(part, bytes) else part
                         for part in (error.stdout, error.stderr) if part)
        output += f'\nlockstep: stopped after {timeout} s\n'
        returncode = None
    (out / f'{name}.log').write_text(output)
    result['seconds'] = time.time() - started
    result['timeout'] = returncode is None
    result['passed'] = returncode == 0 and 'BENCH PASS' in output and 'BENCH FAIL' not in output
    if compare == 'cycle':
        summary = re.search(r'LOCKSTEP (\d+) \w+ cycles, (\d+) output samples, (\d+) differences', output)
        keys = ('cycles', 'samples', 'outputs')
    else:
        summary = re.search(r'LOCKSTEP (\d+) \w+ cycles, stream comparison', output)
        keys = ('cycles',)
    result.update(zip(keys, map(int, summary.groups()) if summary else [None] * len(keys)))
    result['streams'] = {}
    for found in STREAM_LINE.finditer(output):
        numbers = [int(value) for value in found.groups()[1:8]] + [int(value) for value in found.groups()[9:]]
        result['streams'][found.group(1)] = dict(zip(
            ('compared', 'differing', 'first', 'first_a', 'first_b', 'low', 'high', 'unmatched_a', 'unmatched_b',
             'cut_a', 'cut_b'), numbers), clock=found.group(9))
    macros = re.search(r'LOCKSTEP macros: (\d+) pin differences, (\d+) at common accesses, (\d+) array differences, '
                       r'(\d+) gate-closed, (\d+) and (\d+) accesses, (\d+) of (\d+) words in use', output)
    if macros:
        keys = ('pins', 'values', 'arrays', 'gate_closed', 'accesses_a', 'accesses_b', 'words_used', 'words')
        result.update(zip(keys, map(int, macros.groups())))
    arrays = re.search(r'LOCKSTEP macro arrays: (\d+) array differences, (\d+) of (\d+) words in use', output)
    if arrays:
        result.update(zip(('arrays', 'words_used', 'words'), map(int, arrays.groups())))
    return result


def main():
    parser = argparse.ArgumentParser(
        description='Run every bench entry on two copies of the design side by side and compare their outputs. '
                    'The second copy is the design with one text change, or with --reference the release in that '
                    'folder. The cycle comparison takes every output in every cycle, the stream comparison the '
                    'words of every valid/ready stream and every register read in order, with their shift in '
                    'cycles, and the distinct values of the other outputs.')
    parser.add_argument('--file', help='source file to change in the second copy, relative to its top folder')
    parser.add_argument('--old', help='text to replace, found exactly once')
    parser.add_argument('--new', help='replacement text')
    parser.add_argument('--reference', metavar='DIR',
                        help='compare with the reference RTL in DIR (design.json, rtl/, tb/models/)')
    parser.add_argument('--plant', choices=sorted(PLANTS), help='with --reference, put this difference into it')
    parser.add_argument('--compare', choices=('cycle', 'stream'), default='cycle',
                        help='every output in every cycle (default), or the streams in order')
    parser.add_argument('--macros', action='store_true',
                        help='compare the SRAM macros too, at every access and at the end in the cycle comparison, '
                             'at the end only in the stream comparison')
    parser.add_argument('--gate-fault', nargs='?', const='u_tile_map=ren_tm_req', metavar='INSTANCE=TERM',
                        help='with --macros, gate the clock of one macro wrapper of lse_color in color 0 of the '
                             'second copy with this term alone (default u_tile_map=ren_tm_req)')
    parser.add_argument('--first-failure', action='store_true', help='start no further run after a failing one')
    parser.add_argument('--only', action='append', metavar='TEST', help='run only the entries of this +test')
    parser.add_argument('--jobs', type=int, default=4, choices=range(1, 5), help='runs at a time, at most 4')
    parser.add_argument('--timeout', type=int, default=600, help='seconds a run may take')
    parser.add_argument('--out', help='work folder (build/lockstep or build/lockstep/reference)')
    args = parser.parse_args()

    # check the options
    text_change = args.file or args.old or args.new
    if text_change and not (args.file and args.old is not None and args.new is not None):
        parser.error('--file, --old and --new go together')
    if sum(map(bool, (text_change, args.plant, args.gate_fault))) > 1:
        parser.error('give one of --file, --plant and --gate-fault')
    if args.plant and not args.reference:
        parser.error('--plant needs --reference')
    if args.gate_fault and not args.macros:
        parser.error('--gate-fault needs --macros')
    if not args.reference and not text_change:
        parser.error('give --file, --old and --new, or --reference')

    design, current = working_tree()
    bench = design['bench']
    top = design['top']
    clock = design['clocks'][0]['port']
    period = design['clocks'][0]['period_ns']
    reset = design['reset']['port'] if design['reset']['active'] == 'low' else '!' + design['reset']['port']

    # The bench reads its cases relative to the folder it runs in. Those of the
    # copy that holds the bench come first, because its runs may add cases.
    data = bench.get('data', [])
    place = next((folder for folder in (ROOT, pathlib.Path.cwd()) if all((folder / name).is_dir() for name in data)),
                 None)
    if not place:
        give_up(f'no {" or ".join(data)} in {ROOT} or {pathlib.Path.cwd()}, run from the top of the repository')

    # choose the copies
    first = current
    if args.reference:
        reference = pathlib.Path(args.reference).resolve()
        if not reference.is_dir():
            give_up(f'no folder {reference}')
        second = reference_tree(reference, design)
        labels = ('design', 'reference')
        say(f'copy a is {top} of {ROOT}, copy b the reference in {reference}')
    else:
        second = dict(current)
        labels = ('design', 'changed')

    # put the change into the second copy
    changes = []
    if text_change:
        folder = reference if args.reference else ROOT
        changes = [(str((folder / args.file).resolve().relative_to(folder)), args.old, args.new)]
    elif args.plant:
        changes = PLANTS[args.plant]
    elif args.gate_fault:
        changes = [gate_fault(args.gate_fault, second)]
    for name, old, new in changes:
        if name not in second:
            give_up(f'{name} is not a source of the {labels[1]} copy')
        if second[name].count(old) != 1:
            give_up(f'the text to replace occurs {second[name].count(old)} times in {name}')
        second[name] = second[name].replace(old, new)
    if changes:
        edited = sorted({name for name, _, _ in changes})
        say(f'copy b has {len(changes)} change{"s" * (len(changes) != 1)} in {", ".join(edited)}'
            + (f' (plant {args.plant})' if args.plant else ''))

    out = pathlib.Path(args.out or ('build/lockstep/reference' if args.reference else 'build/lockstep')).resolve()

    # rename every module and package in each copy
    names = set()
    for sources in (first, second):
        for text in sources.values():
            names |= set(re.findall(r'^\s*(?:module|package)\s+(\w+)', text, re.M))
    files = []
    for tag, sources in (('a', first), ('b', second)):
        for name, text in sources.items():
            target = out / tag / name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(renamed(text, names, tag))
            files.append(str(target))

    # The wrapper takes the ports of the first copy, so both tops must agree.
    header = top_header(first, top)
    if ' '.join(top_header(second, top).split()) != ' '.join(header.split()):
        give_up(f'the ports of {top} differ between the copies')
    checks = []
    if args.macros:
        generators = re.search(r'parameter\s+int\s+GENERATORS\s*=\s*(\d+)', header)
        if not generators:
            give_up(f'no GENERATORS parameter on {top}')
        macros = macro_list(int(generators.group(1)))

        # see every macro wrapper listed
        for tag, sources in (('a', first), ('b', second)):
            wrappers = set()
            for text in sources.values():
                wrappers |= set(re.findall(r'^\s*lse_ram_\w+\s+(\w+)\s*\(', text, re.M))
            listed = {inside.split('.')[-2] for inside, _ in SLICE_MACROS}
            if wrappers != listed:
                give_up(f'copy {tag} has the macro wrappers {sorted(wrappers)}, '
                        f'the check knows {sorted(listed)}')
        widths, words = model_widths(first)
        checks = macro_checks(macros, widths, words, labels, args.compare == 'cycle')
        if args.compare == 'cycle':
            say(f'comparing {len(macros)} macros at every access and word by word at the end')
        else:
            say(f'comparing {len(macros)} macros word by word at the end, because accesses may move in time')
    elif args.compare == 'stream':
        say('no macro comparison, --macros compares the arrays at the end')

    # name what the stream comparison sees
    if args.compare == 'stream':
        ports = re.findall(r'^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)', header, re.M)
        streams, levels = port_groups(ports)
        inputs = [prefix for prefix, way, _ in streams if way == 'input']
        outputs = [prefix for prefix, way, _ in streams if way == 'output']
        expected = inputs + outputs + [REGISTER_DATA] + levels
        say(f'streams into the block: {", ".join(inputs)}; out of it: {", ".join(outputs)}')
        say(f'{REGISTER_DATA} at each rising {REGISTER_ACK} on {REGISTER_CLOCK}, and the distinct values of '
            f'{", ".join(levels) or "no other output"}')
        say(f'copy b takes {", ".join(inputs)} in order from the words that copy a took, up to {FEED_DEPTH} behind, '
            f'and shares every other input')
        say('a shift is the cycle of copy b\'s transfer less that of copy a\'s transfer of the same word')
        say(f'words not yet paired at a reset are counted as cut and dropped in both copies ({reset} for the '
            f'streams, {REGISTER_RESET} for {REGISTER_DATA})')
    (out / 'lockstep.sv').write_text(wrapper(header, top, labels, checks, args.compare, clock, reset))
    files.append(str(out / 'lockstep.sv'))

    # build the bench around the pair
    if not shutil.which('verilator'):
        give_up('no verilator on PATH')
    say(f'building in {out} with 4 threads')
    begun = time.time()
    if not build_bench(out, bench, files):
        say(f'build failed, see {out / "build.log"}')
        return 2
    say(f'built in {time.time() - begun:.0f} s')

    # Run every entry from a zero start, because a random start would give
    # the two copies different register and memory contents.
    entries = [entry for entry in bench['plusargs']
               if not args.only or any(f'+test={test}' in entry.split() for test in args.only)]
    if not entries:
        give_up('no bench entry to run')
    dropped = sum('+verilator+rand+reset' in entry for entry in entries)
    say(f'{len(entries)} run{"s" * (len(entries) != 1)}, {args.jobs} at a time, all from a zero state '
        f'(+verilator+rand+reset dropped from {dropped} of them)')

    # The bench takes the first +period_ns it is given, so each run gets one:
    # the entry's own, else that of design.json.
    given = [[word.split('=', 1)[1] for word in entry.split() if word.startswith('+period_ns=')] for entry in entries]
    if any(len(values) > 1 for values in given):
        give_up('a bench entry carries +period_ns more than once')
    values = sorted({values[0] for values in given if values})
    carrying = sum(bool(values) for values in given)
    if carrying:
        say(f'{carrying} of {len(entries)} entries carry +period_ns={" and ".join(values)}, which the bench takes '
            f'as given')
    if carrying < len(entries):
        say(f'+period_ns={period} of design.json goes to the {len(entries) - carrying} other entries')
    for value in values:
        if float(value) != float(period):
            say(f'+period_ns={value} of an entry differs from the {clock} period of design.json, {period} ns')

    if args.compare == 'cycle':
        say(f'the bench drives and checks the {labels[0]} copy, and the {labels[1]} copy must follow it in every cycle')
    else:
        say(f'the bench drives and checks the {labels[0]} copy, and the {labels[1]} copy must transfer the same '
            f'words in the same order')
    say(f'the bench reads {" and ".join(data)} in {place}')
    if args.first_failure:
        say('no run starts after the first failing one')
    binary = str(out / 'obj' / ('V' + bench['top']))
    stop = threading.Event()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_entry, entry, binary, place, out, period, args.timeout, stop, args.compare): order
                   for order, entry in enumerate(entries)}
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            result['order'] = futures[future]
            results.append(result)
            if result['skipped']:
                continue
            verdict = 'BENCH PASS' if result['passed'] else ('time-out' if result['timeout'] else 'BENCH FAIL')
            shown = {key: '?' if value is None else value for key, value in result.items()}
            line = f'{result["plusargs"]:28s} {verdict}, {shown["cycles"]} cycles'
            if args.compare == 'cycle':
                line += f', {shown["samples"]} output samples, {shown["outputs"]} output differences'
                counts = [result['outputs']]
                found = result['samples'] is not None
            else:
                streams = result['streams']
                missing = [name for name in expected if name not in streams]
                line += (f', {sum(stream["compared"] for stream in streams.values())} transfers, '
                         f'{sum(stream["differing"] for stream in streams.values())} differing, '
                         f'{sum(stream["unmatched_a"] + stream["unmatched_b"] for stream in streams.values())} '
                         f'unmatched')
                shifts = []
                for unit in (clock, REGISTER_CLOCK):
                    shifted = [stream for stream in streams.values() if stream['clock'] == unit and stream['compared']]
                    if shifted:
                        shifts.append(f'{min(stream["low"] for stream in shifted)} to '
                                      f'{max(stream["high"] for stream in shifted)} {unit} cycles')
                if shifts:
                    line += ', shift ' + ', '.join(shifts)
                if missing:
                    line += f', no result for {", ".join(missing)}'
                found = not missing
                counts = [sum(stream[key] for stream in streams.values())
                          for key in ('differing', 'unmatched_a', 'unmatched_b')]
            if args.macros and args.compare == 'cycle':
                line += (f', {result.get("pins", "?")} pin differences ({result.get("values", "?")} at common '
                         f'accesses), {result.get("arrays", "?")} array differences, '
                         f'{result.get("gate_closed", "?")} gate-closed, {result.get("accesses_a", "?")} accesses, '
                         f'{result.get("words_used", "?")} words in use')
                counts += [result.get(key) for key in ('pins', 'arrays', 'gate_closed')]
            elif args.macros:
                line += (f', {result.get("arrays", "?")} array differences, {result.get("words_used", "?")} words '
                         f'in use')
                counts.append(result.get('arrays'))
            say(line + f', {result["seconds"]:.0f} s')
            result['broken'] = not result['passed'] or not found or None in counts or result['cycles'] is None
            result['differs'] = any(count for count in counts if count)
            if args.first_failure and (result['broken'] or result['differs']):
                stop.set()

    # summarize
    done = sorted((result for result in results if not result['skipped']), key=lambda result: result['order'])
    skipped = len(results) - len(done)
    if skipped:
        say(f'stopped at the first failing run, {skipped} runs not started')
    broken = sum(result['broken'] for result in done)
    passed = sum(result['passed'] for result in done)
    differing = sum(result['differs'] for result in done)
    summary = f'{len(done)} run{"s" * (len(done) != 1)}, {passed} BENCH PASS'
    if args.compare == 'cycle':
        totals = {key: sum(result.get(key) or 0 for result in done) for key in ('samples', 'outputs')}
        summary += f', {totals["samples"]} output samples, {totals["outputs"]} output differences'
    else:
        summary += stream_summary(done, expected, clock)
    if args.macros and args.compare == 'cycle':
        totals = {key: sum(result.get(key) or 0 for result in done) for key in ('pins', 'arrays', 'gate_closed')}
        summary += (f', {totals["pins"]} pin, {totals["arrays"]} array differences, {totals["gate_closed"]} '
                    f'gate-closed')
    elif args.macros:
        summary += f', {sum(result.get("arrays") or 0 for result in done)} array differences'
    failed = broken or skipped or differing
    say(summary + f' in {time.time() - begun:.0f} s' + (', FAIL' if failed else ', PASS'))
    if broken:
        return 2
    return 1 if failed else 0


# State each stream over every run, and give the stream part of the summary
def stream_summary(done, expected, clock):
    totals = {'compared': 0, 'differing': 0, 'unmatched': 0}
    ranges = {}
    for name in expected:
        found = [(result, result['streams'][name]) for result in done if name in result['streams']]
        compared = sum(stream['compared'] for _, stream in found)
        differing = sum(stream['differing'] for _, stream in found)
        unmatched_a = sum(stream['unmatched_a'] for _, stream in found)
        unmatched_b = sum(stream['unmatched_b'] for _, stream in found)
        shifted = [stream for _, stream in found if stream['compared']]
        unit = found[0][1]['clock'] if found else clock
        line = f'stream {name}: {compared} transfers compared'
        if differing:
            result, stream = next((result, stream) for result, stream in found if stream['differing'])
            line += (f', {differing} differing, the first at transfer {stream["first"]} of {result["plusargs"]} '
                     f'({unit} cycle {stream["first_a"]} in copy a, {stream["first_b"]} in copy b)')
        else:
            line += ', none differing'
        if unmatched_a or unmatched_b:
            line += f', {unmatched_a} unmatched in copy a and {unmatched_b} in copy b'
        cut_a = sum(stream['cut_a'] for _, stream in found)
        cut_b = sum(stream['cut_b'] for _, stream in found)
        if cut_a or cut_b:
            line += f', {cut_a} of copy a and {cut_b} of copy b cut by a reset'
        if shifted:
            stream_low = min(stream['low'] for stream in shifted)
            stream_high = max(stream['high'] for stream in shifted)
            line += f', copy b {stream_low} to {stream_high} {unit} cycles after copy a'
            low, high = ranges.get(unit, (stream_low, stream_high))
            ranges[unit] = (min(low, stream_low), max(high, stream_high))
        if len(found) < len(done):
            line += f', no result in {len(done) - len(found)} runs'
        say(line)
        totals['compared'] += compared
        totals['differing'] += differing
        totals['unmatched'] += unmatched_a + unmatched_b
    shift = ', '.join(f'{low} to {high} {unit} cycles' for unit, (low, high) in ranges.items())
    shift = f', shift {shift}' if shift else ''
    return (f', {totals["compared"]} transfers in {len(expected)} streams, {totals["differing"]} differing, '
            f'{totals["unmatched"]} unmatched{shift}')


if __name__ == '__main__':
    sys.exit(main())
