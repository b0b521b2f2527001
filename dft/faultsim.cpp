// ============================================================================
// faultsim.cpp                     Parallel-pattern stuck-at fault simulator
// ============================================================================

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <queue>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using Word = uint64_t;
static const Word ALL = ~Word(0);

// ----------------------------------------------------------------------------
// Shared codes, as in model.py
// ----------------------------------------------------------------------------

enum SourceKind { FREE, HELD, LOAD, STATE, MEMORY, ZERO, ONE, UNKNOWN, SCAN_IN };
enum Group { GROUP_NONE, GROUP_OUTPUT, GROUP_SCAN_OUT, GROUP_CLK, GROUP_REG_CLK, GROUP_MEMORY, GROUP_SHIFT, GROUPS };
enum Op { OP_AND, OP_OR, OP_NOT, OP_XOR, OP_BUF, OP_GATE, OP_ZERO, OP_ONE };
enum Held { HELD_SCAN_EN, HELD_RST_N, HELD_REG_RST_N, HELD_CLK, HELD_REG_CLK };
enum Kind { KIND_CLK, KIND_CLK_RST, KIND_REG, KIND_REG_RST, KIND_REG_REG_RST, KINDS };
enum Mode { MODE_HOLD_FREE = 1, MODE_MEMORY_CONTROL = 2, MODE_MEMORY_OBSERVE = 4 };

struct Instruction { int op, dst, a, b, c; };
struct Program { int inputs; int registers; std::vector<Instruction> code; };
struct Gate { int program, output, group, level; std::vector<int> inputs; };
struct Source { int net, kind, index; };
struct Branch { int gate, slot; };
struct Fault { int net, value; std::vector<Branch> branches; };

// 3-valued word pair: one holds the patterns known 1, zero those known 0
struct Value { Word one, zero; };

static inline Value value_and(Value a, Value b) { return {a.one & b.one, a.zero | b.zero}; }
static inline Value value_or(Value a, Value b) { return {a.one | b.one, a.zero & b.zero}; }
static inline Value value_not(Value a) { return {a.zero, a.one}; }
static inline Value value_xor(Value a, Value b) {
    return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
// Clock gate: an unknown enable gives an unknown state even where data and
// state agree, as the kit's flop model may do on an unknown clock edge.
static inline Value value_gate(Value enable, Value data, Value hold) {
    return {(enable.one & data.one) | (enable.zero & hold.one), (enable.one & data.zero) | (enable.zero & hold.zero)};
}

// ----------------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------------

static int net_count = 0, flop_count = 0, free_count = 0, level_count = 0;
static std::vector<Source> sources;
static std::vector<Program> programs;
static std::vector<Gate> gates;
static std::vector<int> net_driver;
static std::vector<int> reader_start, reader_list;
static std::vector<Fault> faults;
static int thread_count = 1;

static std::vector<int> pattern_kind;
static std::vector<std::vector<uint8_t>> pattern_bits;

static uint64_t splitmix(uint64_t &state) {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static Value evaluate(const Gate &gate, const Value *inputs, Value *registers) {
    const Program &program = programs[gate.program];
    for (int i = 0; i < program.inputs; ++i) registers[i] = inputs[i];
    int last = 0;
    for (const Instruction &in : program.code) {
        Value r;
        switch (in.op) {
        case OP_AND: r = value_and(registers[in.a], registers[in.b]); break;
        case OP_OR: r = value_or(registers[in.a], registers[in.b]); break;
        case OP_NOT: r = value_not(registers[in.a]); break;
        case OP_XOR: r = value_xor(registers[in.a], registers[in.b]); break;
        case OP_BUF: r = registers[in.a]; break;
        case OP_GATE: r = value_gate(registers[in.a], registers[in.b], registers[in.c]); break;
        case OP_ZERO: r = {0, ALL}; break;
        default: r = {ALL, 0}; break;
        }
        registers[in.dst] = r;
        last = in.dst;
    }
    return registers[last];
}

// ----------------------------------------------------------------------------
// Blocks of 64 patterns
// ----------------------------------------------------------------------------

struct Block {
    int first = 0, count = 0;
    bool shift = false;
    int mode = 0;
    Word mask[GROUPS] = {0};
    std::vector<Value> net;        // good value of every net
    std::vector<Value> observed;   // good value of every observation gate
};

static void set_sources(Block &block, const std::vector<Value> &bits, const int *kinds, uint64_t scan_seed) {
    Word valid = block.count == 64 ? ALL : ((Word(1) << block.count) - 1);
    Word rst = 0, reg_rst = 0, reg_capture = 0;
    for (int p = 0; p < block.count; ++p) {
        int kind = kinds[p];
        if (kind == KIND_CLK_RST || kind == KIND_REG_RST) rst |= Word(1) << p;
        if (kind == KIND_REG_REG_RST) reg_rst |= Word(1) << p;
        if (kind >= KIND_REG) reg_capture |= Word(1) << p;
    }
    for (int g = 0; g < GROUPS; ++g) block.mask[g] = 0;
    if (block.shift) {
        block.mask[GROUP_SCAN_OUT] = block.mask[GROUP_CLK] = block.mask[GROUP_REG_CLK] = valid;
        block.mask[GROUP_SHIFT] = valid;
        rst = reg_rst = 0;
    } else {
        block.mask[GROUP_OUTPUT] = valid;
        block.mask[GROUP_CLK] = valid & ~reg_capture;
        block.mask[GROUP_REG_CLK] = valid & reg_capture;
    }
    uint64_t state = scan_seed;
    Word scan_en = block.shift ? ALL : 0;
    if (block.mode & MODE_HOLD_FREE) {
        block.mask[GROUP_CLK] = block.mask[GROUP_REG_CLK] = block.mask[GROUP_SCAN_OUT] = valid;
        scan_en = splitmix(state);
        rst = splitmix(state);
        reg_rst = splitmix(state);
    }
    if (block.mode & MODE_MEMORY_OBSERVE) block.mask[GROUP_MEMORY] = valid;
    block.net.assign(net_count, Value{0, 0});
    for (const Source &s : sources) {
        Value v{0, 0};
        switch (s.kind) {
        case FREE: v = bits[s.index]; break;
        case LOAD: v = bits[free_count + s.index]; break;
        case STATE: v = value_not(bits[free_count + s.index]); break;
        case HELD:
            if (s.index == HELD_SCAN_EN) v = {scan_en, ~scan_en};
            else if (s.index == HELD_RST_N) v = {~rst, rst};
            else if (s.index == HELD_REG_RST_N) v = {~reg_rst, reg_rst};
            else v = {0, ALL};
            break;
        case ZERO: v = {0, ALL}; break;
        case ONE: v = {ALL, 0}; break;
        case SCAN_IN:
            if (block.shift || (block.mode & MODE_HOLD_FREE)) { Word r = splitmix(state); v = {r, ~r}; }
            break;
        case MEMORY:
            if (block.mode & MODE_MEMORY_CONTROL) { Word r = splitmix(state); v = {r, ~r}; }
            break;
        default: break;
        }
        block.net[s.net] = v;
    }
}

static void simulate_good(Block &block) {
    std::vector<Value> in(64), reg(256);
    block.observed.assign(gates.size(), Value{0, 0});
    for (size_t g = 0; g < gates.size(); ++g) {
        const Gate &gate = gates[g];
        for (size_t i = 0; i < gate.inputs.size(); ++i) in[i] = block.net[gate.inputs[i]];
        Value out = evaluate(gate, in.data(), reg.data());
        if (gate.output >= 0) block.net[gate.output] = out;
        else block.observed[g] = out;
    }
}

// ----------------------------------------------------------------------------
// Fault propagation
// ----------------------------------------------------------------------------

struct Scratch {
    std::vector<Value> faulty;
    std::vector<uint32_t> net_stamp, gate_stamp;
    std::vector<std::vector<int>> bucket;
    uint32_t epoch = 0;
    std::vector<Value> in, reg;
    Scratch() : faulty(net_count), net_stamp(net_count, 0), gate_stamp(gates.size(), 0),
                bucket(level_count + 2), in(64), reg(256) {}
};

static Word propagate(const Block &block, const Fault &fault, Scratch &s) {
    if (++s.epoch == 0) {
        std::fill(s.net_stamp.begin(), s.net_stamp.end(), 0);
        std::fill(s.gate_stamp.begin(), s.gate_stamp.end(), 0);
        s.epoch = 1;
    }
    const uint32_t epoch = s.epoch;
    Value stuck = fault.value ? Value{ALL, 0} : Value{0, ALL};
    Word detected = 0;
    auto schedule = [&](int g) {
        if (s.gate_stamp[g] != epoch) {
            s.gate_stamp[g] = epoch;
            s.bucket[gates[g].level].push_back(g);
        }
    };
    if (fault.branches.empty()) {
        Value good = block.net[fault.net];
        if (good.one == stuck.one && good.zero == stuck.zero) return 0;
        s.faulty[fault.net] = stuck;
        s.net_stamp[fault.net] = epoch;
        for (int r = reader_start[fault.net]; r < reader_start[fault.net + 1]; ++r) schedule(reader_list[r]);
    } else {
        for (const Branch &b : fault.branches) schedule(b.gate);
    }
    for (int level = 0; level <= level_count; ++level) {
        std::vector<int> &list = s.bucket[level];
        for (size_t k = 0; k < list.size(); ++k) {
            int g = list[k];
            const Gate &gate = gates[g];
            for (size_t i = 0; i < gate.inputs.size(); ++i) {
                int net = gate.inputs[i];
                s.in[i] = s.net_stamp[net] == epoch ? s.faulty[net] : block.net[net];
            }
            for (const Branch &b : fault.branches)
                if (b.gate == g) s.in[b.slot] = stuck;
            Value out = evaluate(gate, s.in.data(), s.reg.data());
            if (gate.output >= 0) {
                Value good = block.net[gate.output];
                if (out.one == good.one && out.zero == good.zero) continue;
                s.faulty[gate.output] = out;
                s.net_stamp[gate.output] = epoch;
                for (int r = reader_start[gate.output]; r < reader_start[gate.output + 1]; ++r)
                    schedule(reader_list[r]);
            } else {
                Value good = block.observed[g];
                detected |= ((good.one & out.zero) | (good.zero & out.one)) & block.mask[gate.group];
            }
        }
        list.clear();
    }
    return detected;
}

static void run_faults(const Block &block, const std::vector<int> &list, std::vector<Word> &result) {
    result.assign(list.size(), 0);
    int workers = std::max(1, std::min(thread_count, (int)list.size() / 64 + 1));
    std::vector<std::thread> pool;
    for (int w = 0; w < workers; ++w) {
        pool.emplace_back([&, w]() {
            Scratch scratch;
            for (size_t k = w; k < list.size(); k += workers)
                result[k] = propagate(block, faults[list[k]], scratch);
        });
    }
    for (auto &t : pool) t.join();
}

static void load_block(Block &block, int first, int count) {
    block.first = first;
    block.count = count;
    block.shift = false;
    std::vector<Value> bits(free_count + flop_count, Value{0, 0});
    for (int p = 0; p < count; ++p) {
        const std::vector<uint8_t> &row = pattern_bits[first + p];
        Word bit = Word(1) << p;
        for (size_t v = 0; v < row.size(); ++v) {
            if (row[v]) bits[v].one |= bit;
            else bits[v].zero |= bit;
        }
    }
    set_sources(block, bits, pattern_kind.data() + first, 0);
    simulate_good(block);
}

// ----------------------------------------------------------------------------
// Satisfiability encoding of one fault
// ----------------------------------------------------------------------------
// A signal is a pair of literals (is one, is zero). Signals that cannot be
// unknown are binary, zero = -one, and take the usual gate clauses.

struct Lit2 { int one, zero; };
static const int TRUE_LIT = 1;

struct Encoder {
    std::vector<int> clauses;
    int variables = 1;
    int mode = 0;
    int kind_reg = 0, kind_rst = 0, kind_reg_rst = 0;
    std::vector<int> pattern_var;
    std::unordered_map<int, Lit2> good;

    int fresh() { return ++variables; }
    void clause(std::initializer_list<int> lits) {
        for (int l : lits) clauses.push_back(l);
        clauses.push_back(0);
    }
    int lit_and(int a, int b) {
        if (a == -TRUE_LIT || b == -TRUE_LIT || a == -b) return -TRUE_LIT;
        if (a == TRUE_LIT) return b;
        if (b == TRUE_LIT || a == b) return a;
        int y = fresh();
        clause({-y, a});
        clause({-y, b});
        clause({y, -a, -b});
        return y;
    }
    int lit_or(int a, int b) { return -lit_and(-a, -b); }
    int lit_xor(int a, int b) {
        if (a == TRUE_LIT) return -b;
        if (a == -TRUE_LIT) return b;
        if (b == TRUE_LIT) return -a;
        if (b == -TRUE_LIT) return a;
        if (a == b) return -TRUE_LIT;
        if (a == -b) return TRUE_LIT;
        int y = fresh();
        clause({-y, a, b});
        clause({-y, -a, -b});
        clause({y, -a, b});
        clause({y, a, -b});
        return y;
    }
    static bool binary(Lit2 a) { return a.zero == -a.one; }
    static Lit2 bin(int l) { return {l, -l}; }
    Lit2 sig_and(Lit2 a, Lit2 b) {
        if (binary(a) && binary(b)) return bin(lit_and(a.one, b.one));
        return {lit_and(a.one, b.one), lit_or(a.zero, b.zero)};
    }
    Lit2 sig_or(Lit2 a, Lit2 b) {
        if (binary(a) && binary(b)) return bin(lit_or(a.one, b.one));
        return {lit_or(a.one, b.one), lit_and(a.zero, b.zero)};
    }
    Lit2 sig_xor(Lit2 a, Lit2 b) {
        if (binary(a) && binary(b)) return bin(lit_xor(a.one, b.one));
        return {lit_or(lit_and(a.one, b.zero), lit_and(a.zero, b.one)),
                lit_or(lit_and(a.one, b.one), lit_and(a.zero, b.zero))};
    }
    Lit2 sig_gate(Lit2 e, Lit2 d, Lit2 h) {
        if (binary(e) && binary(d) && binary(h))
            return bin(lit_or(lit_and(e.one, d.one), lit_and(-e.one, h.one)));
        return {lit_or(lit_and(e.one, d.one), lit_and(e.zero, h.one)),
                lit_or(lit_and(e.one, d.zero), lit_and(e.zero, h.zero))};
    }

    Lit2 run(const Gate &gate, const std::vector<Lit2> &in) {
        const Program &program = programs[gate.program];
        std::vector<Lit2> reg(program.registers);
        for (int i = 0; i < program.inputs; ++i) reg[i] = in[i];
        int last = 0;
        for (const Instruction &op : program.code) {
            Lit2 r;
            switch (op.op) {
            case OP_AND: r = sig_and(reg[op.a], reg[op.b]); break;
            case OP_OR: r = sig_or(reg[op.a], reg[op.b]); break;
            case OP_NOT: r = {reg[op.a].zero, reg[op.a].one}; break;
            case OP_XOR: r = sig_xor(reg[op.a], reg[op.b]); break;
            case OP_BUF: r = reg[op.a]; break;
            case OP_GATE: r = sig_gate(reg[op.a], reg[op.b], reg[op.c]); break;
            case OP_ZERO: r = bin(-TRUE_LIT); break;
            default: r = bin(TRUE_LIT); break;
            }
            reg[op.dst] = r;
            last = op.dst;
        }
        return reg[last];
    }

    int pattern_literal(int v) {
        if (!pattern_var[v]) pattern_var[v] = fresh();
        return pattern_var[v];
    }

    Lit2 source(const Source &s) {
        static const Lit2 unknown{-TRUE_LIT, -TRUE_LIT};
        switch (s.kind) {
        case FREE: return bin(pattern_literal(s.index));
        case LOAD: return bin(pattern_literal(free_count + s.index));
        case STATE: return bin(-pattern_literal(free_count + s.index));
        case HELD:
            if (s.index == HELD_SCAN_EN) return (mode & MODE_HOLD_FREE) ? bin(fresh()) : bin(-TRUE_LIT);
            if (s.index == HELD_RST_N) return bin(kind_rst);
            if (s.index == HELD_REG_RST_N) return bin(kind_reg_rst);
            return bin(-TRUE_LIT);
        case MEMORY: return (mode & MODE_MEMORY_CONTROL) ? bin(fresh()) : unknown;
        case ZERO: return bin(-TRUE_LIT);
        case ONE: return bin(TRUE_LIT);
        case SCAN_IN: return (mode & MODE_HOLD_FREE) ? bin(fresh()) : unknown;
        default: return unknown;
        }
    }

    const std::vector<int> *source_of_net = nullptr;
    Lit2 good_net(int net) {
        auto found = good.find(net);
        if (found != good.end()) return found->second;
        Lit2 result;
        if ((*source_of_net)[net] >= 0) {
            result = source(sources[(*source_of_net)[net]]);
        } else if (net_driver[net] >= 0) {
            const Gate &gate = gates[net_driver[net]];
            std::vector<Lit2> in;
            for (int n : gate.inputs) in.push_back(good_net(n));
            result = run(gate, in);
        } else {
            result = {-TRUE_LIT, -TRUE_LIT};
        }
        good[net] = result;
        return result;
    }
};

static std::vector<int> source_of_net;
static Encoder encoder;

static int build_cnf(int fault_id, int mode) {
    Encoder &e = encoder;
    e = Encoder();
    e.mode = mode;
    e.source_of_net = &source_of_net;
    e.pattern_var.assign(free_count + flop_count, 0);
    e.clause({TRUE_LIT});
    e.kind_reg = e.fresh();
    e.kind_rst = e.fresh();
    e.kind_reg_rst = e.fresh();
    if (!(mode & MODE_HOLD_FREE)) {
        e.clause({e.kind_rst, e.kind_reg_rst});
        e.clause({e.kind_reg_rst, e.kind_reg});
    }
    const Fault &fault = faults[fault_id];
    Lit2 stuck = fault.value ? Encoder::bin(TRUE_LIT) : Encoder::bin(-TRUE_LIT);

    std::unordered_map<int, Lit2> faulty;
    std::priority_queue<int, std::vector<int>, std::greater<int>> queue;
    std::vector<char> queued(gates.size(), 0);

    // no clauses for a cone that reaches no point seen in this mode
    auto seen_in_mode = [&](int group) {
        switch (group) {
        case GROUP_OUTPUT: case GROUP_CLK: case GROUP_REG_CLK: return true;
        case GROUP_MEMORY: return (mode & MODE_MEMORY_OBSERVE) != 0;
        case GROUP_SCAN_OUT: return (mode & MODE_HOLD_FREE) != 0;
        default: return false;
        }
    };
    {
        std::vector<int> stack;
        std::vector<char> visited(gates.size(), 0);
        if (fault.branches.empty()) {
            for (int r = reader_start[fault.net]; r < reader_start[fault.net + 1]; ++r) stack.push_back(reader_list[r]);
        } else {
            for (const Branch &b : fault.branches) stack.push_back(b.gate);
        }
        bool reach = false;
        while (!stack.empty() && !reach) {
            int g = stack.back();
            stack.pop_back();
            if (visited[g]) continue;
            visited[g] = 1;
            const Gate &gate = gates[g];
            if (gate.output < 0) {
                reach = seen_in_mode(gate.group);
                continue;
            }
            for (int r = reader_start[gate.output]; r < reader_start[gate.output + 1]; ++r) stack.push_back(reader_list[r]);
        }
        if (!reach) {
            return 0;
        }
    }
    auto push = [&](int g) { if (!queued[g]) { queued[g] = 1; queue.push(g); } };
    if (fault.branches.empty()) {
        faulty[fault.net] = stuck;
        for (int r = reader_start[fault.net]; r < reader_start[fault.net + 1]; ++r) push(reader_list[r]);
    } else {
        for (const Branch &b : fault.branches) push(b.gate);
    }
    std::vector<int> detect;
    while (!queue.empty()) {
        int g = queue.top();
        queue.pop();
        const Gate &gate = gates[g];
        int observe = TRUE_LIT;
        if (gate.output < 0) {
            switch (gate.group) {
            case GROUP_OUTPUT: observe = TRUE_LIT; break;
            case GROUP_CLK: observe = (mode & MODE_HOLD_FREE) ? TRUE_LIT : -e.kind_reg; break;
            case GROUP_REG_CLK: observe = (mode & MODE_HOLD_FREE) ? TRUE_LIT : e.kind_reg; break;
            case GROUP_MEMORY: observe = (mode & MODE_MEMORY_OBSERVE) ? TRUE_LIT : 0; break;
            case GROUP_SCAN_OUT: observe = (mode & MODE_HOLD_FREE) ? TRUE_LIT : 0; break;
            default: observe = 0; break;
            }
            if (!observe) continue;
        }
        std::vector<Lit2> good_in, bad_in;
        for (size_t i = 0; i < gate.inputs.size(); ++i) {
            int net = gate.inputs[i];
            Lit2 v = e.good_net(net);
            good_in.push_back(v);
            auto f = faulty.find(net);
            bad_in.push_back(f != faulty.end() ? f->second : v);
        }
        for (const Branch &b : fault.branches)
            if (b.gate == g) bad_in[b.slot] = stuck;
        Lit2 good_out = gate.output >= 0 ? e.good_net(gate.output) : e.run(gate, good_in);
        Lit2 bad_out = e.run(gate, bad_in);
        if (bad_out.one == good_out.one && bad_out.zero == good_out.zero) continue;
        if (gate.output >= 0) {
            faulty[gate.output] = bad_out;
            for (int r = reader_start[gate.output]; r < reader_start[gate.output + 1]; ++r) push(reader_list[r]);
        } else {
            int differ;
            if (Encoder::binary(good_out) && Encoder::binary(bad_out)) differ = e.lit_xor(good_out.one, bad_out.one);
            else differ = e.lit_or(e.lit_and(good_out.one, bad_out.zero), e.lit_and(good_out.zero, bad_out.one));
            differ = e.lit_and(differ, observe);
            if (differ != -TRUE_LIT) detect.push_back(differ);
        }
    }
    for (int d : detect) e.clauses.push_back(d);
    e.clauses.push_back(0);
    return (int)detect.size();
}

// ----------------------------------------------------------------------------
// Interface
// ----------------------------------------------------------------------------

extern "C" {

int fs_load(const char *path) {
    std::ifstream in(path);
    if (!in) return -1;
    std::string word;
    int count;
    in >> word >> net_count;
    in >> word >> count;
    sources.resize(count);
    for (Source &s : sources) in >> s.net >> s.kind >> s.index;
    in >> word >> count;
    programs.resize(count);
    for (Program &p : programs) {
        int ops;
        in >> p.inputs >> ops;
        p.code.resize(ops);
        p.registers = p.inputs;
        for (Instruction &i : p.code) {
            in >> i.op >> i.dst >> i.a >> i.b >> i.c;
            p.registers = std::max(p.registers, i.dst + 1);
        }
    }
    in >> word >> count;
    gates.resize(count);
    level_count = 0;
    for (Gate &g : gates) {
        int inputs;
        in >> g.program >> g.output >> g.group >> g.level >> inputs;
        g.inputs.resize(inputs);
        for (int &n : g.inputs) in >> n;
        level_count = std::max(level_count, g.level);
    }
    in >> word >> flop_count >> word >> free_count;
    if (!in) return -2;
    // observation gates come last and take the last level
    for (Gate &g : gates)
        if (g.output < 0) g.level = level_count + 1;
    level_count += 1;
    net_driver.assign(net_count, -1);
    source_of_net.assign(net_count, -1);
    for (size_t i = 0; i < sources.size(); ++i) source_of_net[sources[i].net] = (int)i;
    std::vector<std::vector<int>> readers(net_count);
    for (size_t g = 0; g < gates.size(); ++g) {
        if (gates[g].output >= 0) net_driver[gates[g].output] = (int)g;
        for (int n : gates[g].inputs)
            if (readers[n].empty() || readers[n].back() != (int)g) readers[n].push_back((int)g);
    }
    reader_start.assign(net_count + 1, 0);
    reader_list.clear();
    for (int n = 0; n < net_count; ++n) {
        reader_start[n] = (int)reader_list.size();
        for (int g : readers[n]) reader_list.push_back(g);
    }
    reader_start[net_count] = (int)reader_list.size();
    faults.clear();
    pattern_bits.clear();
    pattern_kind.clear();
    return (int)gates.size();
}

void fs_threads(int count) { thread_count = std::max(1, count); }

int fs_add_fault(int net, int value, int branches, const int *gate, const int *slot) {
    Fault f;
    f.net = net;
    f.value = value;
    for (int i = 0; i < branches; ++i) f.branches.push_back({gate[i], slot[i]});
    faults.push_back(f);
    return (int)faults.size() - 1;
}

int fs_pattern_count() { return (int)pattern_bits.size(); }
int fs_pattern_width() { return free_count + flop_count; }

// Pattern of given bits; -1 marks a bit filled from the seed
int fs_add_pattern(int kind, const int *bits, uint64_t seed) {
    uint64_t state = seed;
    std::vector<uint8_t> row(free_count + flop_count);
    Word random = 0;
    for (size_t v = 0; v < row.size(); ++v) {
        if (v % 64 == 0) random = splitmix(state);
        int bit = bits ? bits[v] : -1;
        row[v] = bit < 0 ? (uint8_t)((random >> (v % 64)) & 1) : (uint8_t)bit;
    }
    pattern_bits.push_back(row);
    pattern_kind.push_back(kind);
    return (int)pattern_bits.size() - 1;
}

void fs_get_pattern(int index, int *kind, char *bits) {
    *kind = pattern_kind[index];
    const std::vector<uint8_t> &row = pattern_bits[index];
    for (size_t v = 0; v < row.size(); ++v) bits[v] = row[v] ? '1' : '0';
}

// Keep the listed patterns only, in the given order
void fs_keep_patterns(int count, const int *keep) {
    std::vector<std::vector<uint8_t>> bits;
    std::vector<int> kinds;
    for (int i = 0; i < count; ++i) {
        bits.push_back(pattern_bits[keep[i]]);
        kinds.push_back(pattern_kind[keep[i]]);
    }
    pattern_bits.swap(bits);
    pattern_kind.swap(kinds);
}

// First (or last) detecting pattern of each listed fault within the range,
// -1 if none. Faults drop out once detected when drop is set.
void fs_simulate(int first, int count, int nfaults, const int *list, int last, int *detected) {
    std::vector<int> remaining;
    for (int k = 0; k < nfaults; ++k) {
        detected[k] = -1;
        remaining.push_back(k);
    }
    Block block;
    std::vector<Word> result;
    for (int start = first; start < first + count && !remaining.empty(); start += 64) {
        int size = std::min(64, first + count - start);
        load_block(block, start, size);
        std::vector<int> ids;
        for (int k : remaining) ids.push_back(list[k]);
        run_faults(block, ids, result);
        std::vector<int> next;
        for (size_t i = 0; i < remaining.size(); ++i) {
            if (result[i]) {
                int bit = last ? 63 - __builtin_clzll(result[i]) : __builtin_ctzll(result[i]);
                detected[remaining[i]] = start + bit;
            } else {
                next.push_back(remaining[i]);
            }
        }
        remaining.swap(next);
    }
}

// One block of patterns for compaction: the faults it detects are covered
// greedily by as few of its patterns as possible, later patterns first on a
// tie. Returns the chosen patterns as a mask, and sets covered[k] for each
// listed fault that the block detects.
uint64_t fs_cover_block(int first, int count, int nfaults, const int *list, int *covered) {
    Block block;
    load_block(block, first, count);
    std::vector<int> ids(list, list + nfaults);
    std::vector<Word> result;
    run_faults(block, ids, result);
    std::vector<int> open;
    for (int k = 0; k < nfaults; ++k) {
        covered[k] = result[k] != 0;
        if (result[k]) open.push_back(k);
    }
    Word chosen = 0;
    while (!open.empty()) {
        int tally[64] = {0};
        for (int k : open)
            for (Word m = result[k]; m; m &= m - 1) ++tally[__builtin_ctzll(m)];
        int best = 63;
        for (int bit = 63; bit >= 0; --bit)
            if (tally[bit] > tally[best]) best = bit;
        chosen |= Word(1) << best;
        std::vector<int> next;
        for (int k : open)
            if (!((result[k] >> best) & 1)) next.push_back(k);
        open.swap(next);
    }
    return chosen;
}

// Shift with scan_en 1: random flop states, scan inputs and free inputs,
// memories unknown. A fault seen at any flop or scan output breaks the
// chains. Free inputs are random, not unknown, because a flop that loses its
// scan input is caught by the chain test whatever the inputs hold.
void fs_chain_test(int blocks, uint64_t seed, int nfaults, const int *list, int *detected) {
    uint64_t state = seed;
    std::vector<int> remaining;
    for (int k = 0; k < nfaults; ++k) {
        detected[k] = 0;
        remaining.push_back(k);
    }
    Block block;
    std::vector<Word> result;
    std::vector<int> kinds(64, KIND_CLK);
    for (int b = 0; b < blocks && !remaining.empty(); ++b) {
        block.first = 0;
        block.count = 64;
        block.shift = true;
        std::vector<Value> bits(free_count + flop_count, Value{0, 0});
        for (int v = 0; v < free_count + flop_count; ++v) {
            Word r = b == 0 && v >= free_count ? 0xAAAAAAAAAAAAAAAAull : splitmix(state);
            bits[v] = {r, ~r};
        }
        set_sources(block, bits, kinds.data(), splitmix(state));
        simulate_good(block);
        std::vector<int> ids;
        for (int k : remaining) ids.push_back(list[k]);
        run_faults(block, ids, result);
        std::vector<int> next;
        for (size_t i = 0; i < remaining.size(); ++i) {
            if (result[i]) detected[remaining[i]] = 1;
            else next.push_back(remaining[i]);
        }
        remaining.swap(next);
    }
}

// Random patterns in a relaxed model: held pins free and every flop
// observed, memory outputs free, memory inputs observed, or a mix.
void fs_relaxed(int mode, int blocks, uint64_t seed, int nfaults, const int *list, int *detected) {
    uint64_t state = seed;
    std::vector<int> remaining;
    for (int k = 0; k < nfaults; ++k) {
        detected[k] = 0;
        remaining.push_back(k);
    }
    Block block;
    std::vector<Word> result;
    std::vector<int> kinds(64);
    for (int b = 0; b < blocks && !remaining.empty(); ++b) {
        block.first = 0;
        block.count = 64;
        block.shift = false;
        block.mode = mode;
        for (int p = 0; p < 64; ++p) kinds[p] = (int)(splitmix(state) % KINDS);
        std::vector<Value> bits(free_count + flop_count);
        for (Value &v : bits) { Word r = splitmix(state); v = {r, ~r}; }
        set_sources(block, bits, kinds.data(), splitmix(state));
        simulate_good(block);
        std::vector<int> ids;
        for (int k : remaining) ids.push_back(list[k]);
        run_faults(block, ids, result);
        std::vector<int> next;
        for (size_t i = 0; i < remaining.size(); ++i) {
            if (result[i]) detected[remaining[i]] = 1;
            else next.push_back(remaining[i]);
        }
        remaining.swap(next);
    }
}

// Good values of selected points for a range of patterns, one row per
// pattern: an entry >= 0 is an observation gate, -1-n is net n.
void fs_good(int first, int count, int nselected, const int *selected, char *out) {
    Block block;
    auto text = [](Value v, int p) {
        return ((v.one >> p) & 1) ? '1' : (((v.zero >> p) & 1) ? '0' : 'X');
    };
    for (int start = first; start < first + count; start += 64) {
        int size = std::min(64, first + count - start);
        load_block(block, start, size);
        for (int p = 0; p < size; ++p) {
            char *row = out + (size_t)(start - first + p) * nselected;
            for (int i = 0; i < nselected; ++i) {
                int s = selected[i];
                row[i] = text(s >= 0 ? block.observed[s] : block.net[-1 - s], p);
            }
        }
    }
}

// Nets whose value is fixed whatever the pattern, held pins and memories:
// all sources unknown but the tie cells and constants.
void fs_constants(char *net_values) {
    Block block;
    block.count = 1;
    block.net.assign(net_count, Value{0, 0});
    for (const Source &s : sources) {
        if (s.kind == ZERO) block.net[s.net] = {0, ALL};
        if (s.kind == ONE) block.net[s.net] = {ALL, 0};
    }
    simulate_good(block);
    for (int n = 0; n < net_count; ++n) {
        Value v = block.net[n];
        net_values[n] = (v.one & 1) ? '1' : ((v.zero & 1) ? '0' : 'X');
    }
}

int fs_cnf(int fault, int mode) { return build_cnf(fault, mode); }
int fs_cnf_variables() { return encoder.variables; }
int fs_cnf_size() { return (int)encoder.clauses.size(); }
void fs_cnf_clauses(int *out) { std::memcpy(out, encoder.clauses.data(), encoder.clauses.size() * sizeof(int)); }
// Pattern bits in the cone with their variables, and the variables of the
// capture kind: reg_clk capture, rst_n, reg_rst_n
int fs_cnf_bits() {
    int count = 0;
    for (int v : encoder.pattern_var) count += v != 0;
    return count;
}
void fs_cnf_map(int *bits, int *variables, int *kind) {
    int count = 0;
    for (int v = 0; v < free_count + flop_count; ++v) {
        if (!encoder.pattern_var[v]) continue;
        bits[count] = v;
        variables[count++] = encoder.pattern_var[v];
    }
    kind[0] = encoder.kind_reg;
    kind[1] = encoder.kind_rst;
    kind[2] = encoder.kind_reg_rst;
}

}
