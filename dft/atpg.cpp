// Stuck-at pattern generator for a full-scan gate-level netlist.
//
// Reads the final netlist (a top module and the modules it instantiates, flattened), the cells'
// functions from Liberty in place, and writes a STIL pattern set, the classified fault list, a
// coverage report and the lists that the validation steps read. The method and the protocol are
// described in the Begonia-CSC specification, section Test, with the STIL conventions.
//
// Model: one capture frame. Every scan flop's state is a controllable input; the reset inputs
// held through load and capture are controllable; functional inputs, macro outputs and unclocked
// flops are X. A flop of the pulsed clock captures next_state(D, SE, SI) when every clock gate on
// its clock path is enabled (ENA | SE, evaluated before the pulse), else keeps its value. Flops
// that are not on a chain settle during the load from the held inputs and are modelled as a
// function of them. Values are three-state (0, 1, X), two rails in 64-bit words: 64 patterns at a
// time in fault simulation, the good and the faulty machine in bits 0 and 1 in test generation.
//
// Deterministic: the same inputs, seed and thread count give the same bytes.

#include <algorithm>
#include <atomic>
#include <cassert>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <numeric>
#include <set>
#include <stdexcept>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using namespace std;
typedef uint64_t u64;

// While the library is compiled, an error only marks the cell as not modelled; an instance of
// such a cell is an error later.
static bool compilingLibrary = false;

[[noreturn]] static void die(const string &message) {
    if (compilingLibrary) throw runtime_error(message);
    fprintf(stderr, "atpg: error: %s\n", message.c_str());
    exit(2);
}

// ------------------------------------------------------------------------------------------------
// RANDOM NUMBERS (splitmix64; every stream is seeded from the run's seed and a stream number)

struct Rng {
    u64 s;
    explicit Rng(u64 seed) : s(seed) {}
    u64 next() {
        u64 z = (s += 0x9e3779b97f4a7c15ULL);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        return z ^ (z >> 31);
    }
    u64 below(u64 n) { return next() % n; }
};

// ------------------------------------------------------------------------------------------------
// THREE-STATE WORDS: bit i of one = pattern i is 1, of zero = pattern i is 0; neither = X

struct W {
    u64 one = 0, zero = 0;
};
static inline bool operator==(const W &a, const W &b) { return a.one == b.one && a.zero == b.zero; }
static inline bool operator!=(const W &a, const W &b) { return !(a == b); }
static const W WX = {0, 0};
static const W W0 = {0, ~0ULL};
static const W W1 = {~0ULL, 0};

// ------------------------------------------------------------------------------------------------
// BOOLEAN FUNCTIONS (Liberty syntax), compiled to a stack program over a cell's input pins

enum Op : uint8_t { OP_IN, OP_C0, OP_C1, OP_NOT, OP_AND, OP_OR, OP_XOR };
struct Instr {
    Op op;
    uint8_t arg;
};
struct Expr {
    vector<Instr> code;
};

static inline W evalExpr(const Expr &e, const W *in) {
    W stack[32];
    int sp = 0;
    for (const Instr &ins : e.code) {
        switch (ins.op) {
        case OP_IN: stack[sp++] = in[ins.arg]; break;
        case OP_C0: stack[sp++] = W0; break;
        case OP_C1: stack[sp++] = W1; break;
        case OP_NOT: swap(stack[sp - 1].one, stack[sp - 1].zero); break;
        case OP_AND: {
            W b = stack[--sp], &a = stack[sp - 1];
            a.one &= b.one;
            a.zero |= b.zero;
            break;
        }
        case OP_OR: {
            W b = stack[--sp], &a = stack[sp - 1];
            a.one |= b.one;
            a.zero &= b.zero;
            break;
        }
        case OP_XOR: {
            W b = stack[--sp], &a = stack[sp - 1];
            W r;
            r.one = (a.one & b.zero) | (a.zero & b.one);
            r.zero = (a.one & b.one) | (a.zero & b.zero);
            a = r;
            break;
        }
        }
    }
    return stack[0];
}

struct ExprParser {
    const string &s;
    size_t i = 0;
    const map<string, int> &pins;
    vector<Instr> code;
    ExprParser(const string &text, const map<string, int> &pin_index) : s(text), pins(pin_index) {}
    void skip() {
        while (i < s.size() && (s[i] == ' ' || s[i] == '\t')) i++;
    }
    bool startsFactor() {
        skip();
        if (i >= s.size()) return false;
        char c = s[i];
        return c == '!' || c == '(' || isalnum((unsigned char)c) || c == '_';
    }
    void parseOr() {
        parseXor();
        for (;;) {
            skip();
            if (i < s.size() && (s[i] == '+' || s[i] == '|')) {
                i++;
                parseXor();
                code.push_back({OP_OR, 0});
            } else
                break;
        }
    }
    void parseXor() {
        parseAnd();
        for (;;) {
            skip();
            if (i < s.size() && s[i] == '^') {
                i++;
                parseAnd();
                code.push_back({OP_XOR, 0});
            } else
                break;
        }
    }
    void parseAnd() {
        parseUnary();
        for (;;) {
            skip();
            if (i < s.size() && (s[i] == '*' || s[i] == '&')) {
                i++;
                parseUnary();
                code.push_back({OP_AND, 0});
            } else if (startsFactor()) {
                parseUnary();
                code.push_back({OP_AND, 0});
            } else
                break;
        }
    }
    void parseUnary() {
        skip();
        if (i < s.size() && s[i] == '!') {
            i++;
            parseUnary();
            code.push_back({OP_NOT, 0});
            return;
        }
        parsePrimary();
        for (;;) {
            skip();
            if (i < s.size() && s[i] == '\'') {
                i++;
                code.push_back({OP_NOT, 0});
            } else
                break;
        }
    }
    void parsePrimary() {
        skip();
        if (i >= s.size()) die("function '" + s + "' ends early");
        if (s[i] == '(') {
            i++;
            parseOr();
            skip();
            if (i >= s.size() || s[i] != ')') die("function '" + s + "': missing )");
            i++;
            return;
        }
        size_t j = i;
        while (j < s.size() && (isalnum((unsigned char)s[j]) || s[j] == '_')) j++;
        if (j == i) die("function '" + s + "': unexpected '" + string(1, s[i]) + "'");
        string name = s.substr(i, j - i);
        i = j;
        if (name == "0") code.push_back({OP_C0, 0});
        else if (name == "1") code.push_back({OP_C1, 0});
        else {
            auto it = pins.find(name);
            if (it == pins.end()) die("function '" + s + "' names unknown pin " + name);
            code.push_back({OP_IN, (uint8_t)it->second});
        }
    }
    Expr parse() {
        parseOr();
        skip();
        if (i != s.size()) die("function '" + s + "': trailing text");
        int depth = 0, most = 0;
        for (auto &ins : code) {
            if (ins.op <= OP_C1) depth++;
            else if (ins.op != OP_NOT) depth--;
            most = max(most, depth);
        }
        if (most >= 32) die("function '" + s + "' is too deep");
        return Expr{code};
    }
};

// ------------------------------------------------------------------------------------------------
// LIBERTY: pins, directions and functions of the cells; sequential and clock-gating cells

struct LibPin {
    string name;
    int dir = 0;  // 0 input, 1 output
    string function;
    bool gateEnable = false, gateTest = false, gateClock = false, gateOut = false;
    bool bus = false;
};
struct LibCell {
    string name;
    vector<LibPin> pins;
    bool icg = false;
    bool ff = false;
    string ffVar, ffVarN, nextState, clockedOn, clear, preset, cpv1;
    bool macro = false;  // no function at all: a black box
    // compiled
    map<string, int> pinIndex;
    vector<int> inputs, outputs;  // pin indices
    vector<Expr> outExpr;         // per output (index into outputs), over pin indices
    vector<bool> outHasFunction;
    Expr nextExpr, clearExpr, presetExpr;
    bool hasClear = false, hasPreset = false;
    bool scan = false;  // flop with SE and SI
    int pD = -1, pSE = -1, pSI = -1, pCLK = -1, pQ = -1, pENA = -1, pTE = -1, pGCLK = -1;
    bool shiftInverts = false;
    int kind = 0;  // 0 comb, 1 scan flop, 2 other flop, 3 icg, 4 macro
    bool latch = false;  // a latch or state table
    string unsupported;  // why the cell is not modelled, if it is not
};

static string unquote(string v) {
    size_t a = v.find('"'), b = v.rfind('"');
    if (a != string::npos && b != string::npos && b > a) return v.substr(a + 1, b - a - 1);
    while (!v.empty() && (v.back() == ';' || isspace((unsigned char)v.back()))) v.pop_back();
    size_t s = v.find_first_not_of(" \t");
    return s == string::npos ? string() : v.substr(s);
}

static void readLiberty(const string &path, map<string, LibCell> &cells) {
    string cmd;
    FILE *f;
    bool piped = false;
    if (path.size() > 3 && path.substr(path.size() - 3) == ".gz") {
        cmd = "gzip -dc '" + path + "'";
        f = popen(cmd.c_str(), "r");
        piped = true;
    } else
        f = fopen(path.c_str(), "r");
    if (!f) die("cannot read Liberty " + path);
    int depth = 0;
    LibCell *cell = nullptr;
    LibPin *pin = nullptr;
    int cellDepth = -1, pinDepth = -1, ffDepth = -1;
    static char buf[1 << 16];
    string line;
    int count = 0;
    while (fgets(buf, sizeof buf, f)) {
        line = buf;
        // group headers and attributes of interest
        size_t p = line.find_first_not_of(" \t");
        if (p == string::npos) continue;
        string t = line.substr(p);
        auto attr = [&](const char *key, string &value) {
            size_t n = strlen(key);
            if (t.compare(0, n, key) == 0) {
                size_t c = t.find(':');
                if (c != string::npos && t.find_first_not_of(" \t", n) == c) {
                    value = unquote(t.substr(c + 1));
                    return true;
                }
            }
            return false;
        };
        string v;
        if (depth == 1 && (t.compare(0, 5, "cell ") == 0 || t.compare(0, 5, "cell(") == 0)) {
            size_t a = t.find('('), b = t.find(')');
            string name = unquote(t.substr(a + 1, b - a - 1));
            name.erase(remove(name.begin(), name.end(), '"'), name.end());
            cells[name] = LibCell();
            cell = &cells[name];
            cell->name = name;
            cellDepth = depth;
            count++;
        } else if (cell && depth == cellDepth + 1 &&
                   (t.compare(0, 4, "pin ") == 0 || t.compare(0, 4, "pin(") == 0 || t.compare(0, 4, "bus ") == 0 ||
                    t.compare(0, 4, "bus(") == 0)) {
            size_t a = t.find('('), b = t.find(')');
            string name = t.substr(a + 1, b - a - 1);
            name.erase(remove(name.begin(), name.end(), '"'), name.end());
            cell->pins.push_back(LibPin());
            pin = &cell->pins.back();
            pin->name = name;
            pin->bus = t[0] == 'b';
            pin->dir = -1;
            pinDepth = depth;
        } else if (cell && depth == cellDepth + 1 && (t.compare(0, 3, "ff ") == 0 || t.compare(0, 3, "ff(") == 0)) {
            size_t a = t.find('('), b = t.find(')');
            string vars = t.substr(a + 1, b - a - 1);
            size_t comma = vars.find(',');
            cell->ff = true;
            cell->ffVar = unquote(vars.substr(0, comma));
            cell->ffVarN = unquote(vars.substr(comma + 1));
            cell->ffVar.erase(remove(cell->ffVar.begin(), cell->ffVar.end(), ' '), cell->ffVar.end());
            cell->ffVarN.erase(remove(cell->ffVarN.begin(), cell->ffVarN.end(), ' '), cell->ffVarN.end());
            ffDepth = depth;
        } else if (cell && depth == cellDepth + 1 &&
                   (t.compare(0, 6, "latch ") == 0 || t.compare(0, 6, "latch(") == 0 || t.compare(0, 10, "statetable") == 0)) {
            cell->latch = true;
        } else if (cell && depth == cellDepth + 1 && attr("clock_gating_integrated_cell", v)) {
            cell->icg = true;
        } else if (pin && depth == pinDepth + 1) {
            if (attr("direction", v)) pin->dir = v == "output" ? 1 : v == "input" ? 0 : 2;
            else if (attr("function", v)) pin->function = v;
            else if (attr("clock_gate_enable_pin", v)) pin->gateEnable = v == "true";
            else if (attr("clock_gate_test_pin", v)) pin->gateTest = v == "true";
            else if (attr("clock_gate_clock_pin", v)) pin->gateClock = v == "true";
            else if (attr("clock_gate_out_pin", v)) pin->gateOut = v == "true";
        } else if (cell && ffDepth >= 0 && depth == ffDepth + 1) {
            if (attr("next_state", v)) cell->nextState = v;
            else if (attr("clocked_on", v)) cell->clockedOn = v;
            else if (attr("clear", v)) cell->clear = v;
            else if (attr("preset", v)) cell->preset = v;
            else if (attr("clear_preset_var1", v)) cell->cpv1 = v;
        }
        for (char c : line) {
            if (c == '{') depth++;
            else if (c == '}') {
                depth--;
                if (pin && depth == pinDepth) pin = nullptr, pinDepth = -1;
                if (ffDepth >= 0 && depth == ffDepth) ffDepth = -1;
                if (cell && depth == cellDepth) cell = nullptr, cellDepth = -1;
            }
        }
    }
    if (piped) {
        if (pclose(f) != 0) die("reading " + path + " failed");
    } else
        fclose(f);
    if (count == 0) die("no cell in Liberty " + path);
}

static void compileCell(LibCell &c) {
    // keep signal pins only (directions input/output)
    vector<LibPin> kept;
    for (auto &p : c.pins)
        if (p.dir == 0 || p.dir == 1) kept.push_back(p);
    c.pins = kept;
    for (int i = 0; i < (int)c.pins.size(); i++) {
        c.pinIndex[c.pins[i].name] = i;
        if (c.pins[i].dir == 0) c.inputs.push_back(i);
        else c.outputs.push_back(i);
    }
    bool anyFunction = false;
    for (auto &p : c.pins)
        if (!p.function.empty()) anyFunction = true;
    auto idx = [&](const char *n) {
        auto it = c.pinIndex.find(n);
        return it == c.pinIndex.end() ? -1 : it->second;
    };
    if (c.latch && !c.icg) die("latches are not modelled");
    if (c.icg) {
        c.kind = 3;
        for (int i = 0; i < (int)c.pins.size(); i++) {
            if (c.pins[i].gateEnable) c.pENA = i;
            if (c.pins[i].gateTest) c.pTE = i;
            if (c.pins[i].gateClock) c.pCLK = i;
            if (c.pins[i].gateOut) c.pGCLK = i;
        }
        if (c.pENA < 0 || c.pCLK < 0 || c.pGCLK < 0) die("clock gate " + c.name + " lacks its pins");
        return;
    }
    if (c.ff) {
        map<string, int> vars = c.pinIndex;
        c.nextExpr = ExprParser(c.nextState, vars).parse();
        if (!c.clear.empty()) c.clearExpr = ExprParser(c.clear, vars).parse(), c.hasClear = true;
        if (!c.preset.empty()) c.presetExpr = ExprParser(c.preset, vars).parse(), c.hasPreset = true;
        c.pCLK = idx(c.clockedOn.c_str());
        if (c.pCLK < 0) die("flop " + c.name + ": clock pin " + c.clockedOn + " unknown");
        c.pD = idx("D");
        c.pSE = idx("SE");
        c.pSI = idx("SI");
        for (int o : c.outputs) {
            string fn = c.pins[o].function;
            if (fn == c.ffVar) c.pQ = o;
            else die("flop " + c.name + ": output " + c.pins[o].name + " is " + fn + ", only " + c.ffVar + " is modelled");
        }
        if (c.pQ < 0) die("flop " + c.name + " has no output of its state");
        c.scan = c.pSE >= 0 && c.pSI >= 0;
        c.kind = c.scan ? 1 : 2;
        if (c.scan) {
            W in[16];
            for (auto &w : in) w = WX;
            in[c.pSE] = W1;
            in[c.pSI] = W0;
            W r = evalExpr(c.nextExpr, in);
            if (r == W1) c.shiftInverts = true;
            else if (r == W0) c.shiftInverts = false;
            else die("flop " + c.name + ": shift does not follow SI");
        }
        return;
    }
    if (!anyFunction) {
        c.kind = 4;
        c.macro = true;
        return;
    }
    c.kind = 0;
    // expressions read their inputs in the order of c.inputs
    map<string, int> ins;
    for (int k = 0; k < (int)c.inputs.size(); k++) ins[c.pins[c.inputs[k]].name] = k;
    for (int o : c.outputs) {
        if (c.pins[o].function.empty()) {
            c.outExpr.push_back(Expr{{{OP_C0, 0}}});
            c.outHasFunction.push_back(false);
        } else {
            c.outExpr.push_back(ExprParser(c.pins[o].function, ins).parse());
            c.outHasFunction.push_back(true);
        }
    }
    if (c.inputs.size() > 12) die("cell " + c.name + " has too many inputs");
}

// ------------------------------------------------------------------------------------------------
// VERILOG NETLIST (structural: ports, wires, cell instances; no assign)

struct Conn {
    string pin;
    vector<string> nets;  // MSB first; "1'b0"/"1'b1" constants, "" unconnected
};
struct Inst {
    string type, name;
    vector<Conn> conns;
};
struct PortDecl {
    string name;
    int dir;  // 0 in 1 out
    int msb = -1, lsb = -1;
};
struct Module {
    string name;
    vector<PortDecl> ports;
    map<string, int> portIndex;
    map<string, pair<int, int>> ranges;  // buses (ports and wires)
    vector<Inst> insts;
};

struct Lexer {
    string text;
    size_t i = 0;
    string tok;
    Lexer(string t) : text(std::move(t)) {}
    bool next() {
        for (;;) {
            while (i < text.size() && isspace((unsigned char)text[i])) i++;
            if (i + 1 < text.size() && text[i] == '/' && text[i + 1] == '/') {
                while (i < text.size() && text[i] != '\n') i++;
                continue;
            }
            if (i + 1 < text.size() && text[i] == '/' && text[i + 1] == '*') {
                size_t e = text.find("*/", i + 2);
                i = e == string::npos ? text.size() : e + 2;
                continue;
            }
            if (i < text.size() && text[i] == '(' && i + 1 < text.size() && text[i + 1] == '*') {
                size_t e = text.find("*)", i + 2);
                i = e == string::npos ? text.size() : e + 2;
                continue;
            }
            break;
        }
        if (i >= text.size()) {
            tok.clear();
            return false;
        }
        char c = text[i];
        if (c == '\\') {
            size_t j = i + 1;
            while (j < text.size() && !isspace((unsigned char)text[j])) j++;
            tok = text.substr(i + 1, j - i - 1);
            tok.insert(tok.begin(), '\x01');  // marks an escaped name
            i = j;
            return true;
        }
        if (isalnum((unsigned char)c) || c == '_' || c == '$') {
            size_t j = i;
            while (j < text.size() && (isalnum((unsigned char)text[j]) || text[j] == '_' || text[j] == '$' ||
                                       text[j] == '\''))
                j++;
            tok = text.substr(i, j - i);
            i = j;
            return true;
        }
        tok = string(1, c);
        i++;
        return true;
    }
    string name() const { return tok.size() && tok[0] == '\x01' ? tok.substr(1) : tok; }
    void expect(const string &t) {
        if (tok != t) die("netlist: expected '" + t + "' near '" + tok + "'");
        next();
    }
};

static string readFile(const string &path) {
    FILE *f = fopen(path.c_str(), "rb");
    if (!f) die("cannot read " + path);
    string s;
    char buf[1 << 16];
    size_t n;
    while ((n = fread(buf, 1, sizeof buf, f)) > 0) s.append(buf, n);
    fclose(f);
    return s;
}

static void readVerilog(const string &path, map<string, Module> &modules) {
    Lexer lx(readFile(path));
    lx.next();
    while (!lx.tok.empty()) {
        if (lx.tok != "module") die("netlist " + path + ": expected module, found " + lx.tok);
        lx.next();
        Module m;
        m.name = lx.name();
        lx.next();
        // header port list
        if (lx.tok == "(") {
            while (lx.tok != ")") lx.next();
            lx.next();
        }
        lx.expect(";");
        while (lx.tok != "endmodule") {
            if (lx.tok.empty()) die("netlist " + path + ": module " + m.name + " does not end");
            if (lx.tok == "input" || lx.tok == "output" || lx.tok == "wire" || lx.tok == "inout") {
                string kind = lx.tok;
                if (kind == "inout") die("netlist: inout ports are not modelled");
                lx.next();
                int msb = -1, lsb = -1;
                if (lx.tok == "[") {
                    lx.next();
                    msb = stoi(lx.tok);
                    lx.next();
                    lx.expect(":");
                    lsb = stoi(lx.tok);
                    lx.next();
                    lx.expect("]");
                }
                for (;;) {
                    string n = lx.name();
                    lx.next();
                    if (msb >= 0) m.ranges[n] = {msb, lsb};
                    if (kind != "wire") {
                        PortDecl p{n, kind == "output" ? 1 : 0, msb, lsb};
                        m.portIndex[n] = m.ports.size();
                        m.ports.push_back(p);
                    }
                    if (lx.tok == ",") {
                        lx.next();
                        continue;
                    }
                    lx.expect(";");
                    break;
                }
                continue;
            }
            if (lx.tok == "assign") die("netlist " + path + ": assign statements are not modelled");
            // instance
            Inst in;
            in.type = lx.name();
            lx.next();
            in.name = lx.name();
            lx.next();
            lx.expect("(");
            auto item = [&](vector<string> &out) {
                if (lx.tok.find('\'') != string::npos) {
                    // constant N'bV...
                    string t = lx.tok;
                    size_t q = t.find('\'');
                    int width = stoi(t.substr(0, q));
                    char base = t[q + 1];
                    string digits = t.substr(q + 2);
                    if (base != 'b' && base != 'B') die("netlist: constant " + t + " is not binary");
                    while ((int)digits.size() < width) digits.insert(digits.begin(), '0');
                    for (char d : digits) out.push_back(d == '1' ? "1'b1" : "1'b0");
                    lx.next();
                    return;
                }
                string n = lx.name();
                lx.next();
                if (lx.tok == "[") {
                    lx.next();
                    int a = stoi(lx.tok);
                    lx.next();
                    int b = a;
                    if (lx.tok == ":") {
                        lx.next();
                        b = stoi(lx.tok);
                        lx.next();
                    }
                    lx.expect("]");
                    int step = a >= b ? -1 : 1;
                    for (int k = a;; k += step) {
                        out.push_back(n + "[" + to_string(k) + "]");
                        if (k == b) break;
                    }
                } else {
                    auto r = m.ranges.find(n);
                    if (r != m.ranges.end()) {
                        int a = r->second.first, b = r->second.second, step = a >= b ? -1 : 1;
                        for (int k = a;; k += step) {
                            out.push_back(n + "[" + to_string(k) + "]");
                            if (k == b) break;
                        }
                    } else
                        out.push_back(n);
                }
            };
            while (lx.tok != ")") {
                lx.expect(".");
                Conn c;
                c.pin = lx.name();
                lx.next();
                lx.expect("(");
                if (lx.tok == "{") {
                    lx.next();
                    while (lx.tok != "}") {
                        item(c.nets);
                        if (lx.tok == ",") lx.next();
                    }
                    lx.next();
                } else if (lx.tok != ")")
                    item(c.nets);
                lx.expect(")");
                in.conns.push_back(c);
                if (lx.tok == ",") lx.next();
            }
            lx.next();
            lx.expect(";");
            m.insts.push_back(in);
        }
        lx.next();
        modules[m.name] = m;
    }
}

// ------------------------------------------------------------------------------------------------
// FLAT DESIGN

enum NetKind : uint8_t { NK_NONE, NK_PI, NK_CONST0, NK_CONST1, NK_XSRC, NK_STATE, NK_GATE, NK_CLOCK };
enum GateKind : uint8_t { GK_CELL, GK_ICGEN, GK_ENAND, GK_CAP, GK_SYNC };

struct Cell {
    string name;
    int lib = -1;
    vector<int> pinNet;  // per lib pin; -1 unconnected
    int tile = -1;       // top instance index of the tile holding it, -1 at the top
    vector<int> gates;   // gates that read or write this cell's pins
    int region = -1;
    // macro pins (black box)
    vector<int> macroIn, macroOut;
};

struct Gate {
    GateKind kind;
    int cell;  // owning cell (-1 for synthetic AND)
    int out;   // output net
    int level = 0;
    vector<int> in;      // input nets
    vector<int8_t> pin;  // cell pin index of each input (-1 synthetic)
    const Expr *expr = nullptr;
    int outPin = -1;  // cell pin index of the output (-1 synthetic)
    int domain = -1;  // CAP: clock domain
};

struct Net {
    string name;
    NetKind kind = NK_NONE;
    int gate = -1;                   // driving gate for NK_GATE
    vector<pair<int, int>> loads;    // (cell, pin)
    vector<int> fanout;              // gates reading it
    int level = 0;
    int portBit = -1;                // PI/PO index
    bool observedExtra = false;      // macro input or functional output or scan out
    int cellDriver = -1, cellDriverPin = -1;
};

struct Port {
    string name;  // bit name
    int dir;
    int net;
    string group;  // functional group, or "" for test and clock ports
    int role = 0;  // 0 functional, 1 clock, 2 held (reset), 3 constant, 4 scan in, 5 scan out
};

struct ChainCell {
    int cell;
    bool inv;  // odd inversions from the previous point to this cell's QN
};
struct Chain {
    string name, in, out;
    int inPort, outPort;
    vector<ChainCell> cells;
    bool outInv = false;
    int clockDomain = 0;
};

struct Design {
    vector<LibCell> libs;
    map<string, int> libIndex;
    vector<Cell> cells;
    vector<Net> nets;
    unordered_map<string, int> netIndex;
    vector<Gate> gates;
    vector<Port> ports;
    vector<int> order;  // gates in level order
    int maxLevel = 0;
    vector<string> tileNames;
    vector<string> clockNames;
    int netConst0 = -1, netConst1 = -1;

    int net(const string &n) {
        auto it = netIndex.find(n);
        if (it != netIndex.end()) return it->second;
        int id = nets.size();
        nets.push_back(Net());
        nets.back().name = n;
        netIndex[n] = id;
        return id;
    }
};

// ------------------------------------------------------------------------------------------------
// OPTIONS

struct Options {
    vector<string> netlists, libs;
    string top, out, usedSpares, name;
    int threads = 8;
    u64 seed = 1;
    int maxPatterns = 2000;
    int randomMax = 640;
    int backtracks = 200;
    int secondaryTries = 400;
    int injectCount = 240;
    int injectChain = 4;
    vector<string> clocks = {"clk", "hclk"};
    vector<string> held = {"rst_n", "hresetn"};
    vector<pair<string, int>> captureConst = {{"scan_en", 0}, {"test_mode", 0}};
    vector<pair<string, int>> shiftConst = {{"scan_en", 1}, {"test_mode", 1}};
    string scanIn = "scan_in", scanOut = "scan_out", scanEnable = "scan_en";
    vector<pair<string, vector<string>>> groups;  // functional port groups, first match wins
    string tileModule;
    bool classify = true;
    bool twinSecondaries = false;
    int passes = 2;
};

// ------------------------------------------------------------------------------------------------
// GLOBALS (one design a run)

static Design D;
static Options O;

static string flatName(const string &prefix, const string &n) { return prefix.empty() ? n : prefix + "/" + n; }

static void flatten(map<string, Module> &modules, const Module &m, const string &prefix, int tile,
                    const map<string, string> &portMap) {
    auto resolve = [&](const string &n) -> int {
        if (n == "1'b0") return D.netConst0;
        if (n == "1'b1") return D.netConst1;
        auto it = portMap.find(n);
        if (it != portMap.end()) return D.net(it->second);
        return D.net(flatName(prefix, n));
    };
    for (const Inst &in : m.insts) {
        auto sub = modules.find(in.type);
        if (sub != modules.end()) {
            const Module &s = sub->second;
            map<string, string> pm;
            for (const Conn &c : in.conns) {
                auto pi = s.portIndex.find(c.pin);
                if (pi == s.portIndex.end()) die("instance " + in.name + ": module " + s.name + " has no port " + c.pin);
                const PortDecl &pd = s.ports[pi->second];
                vector<string> bits;
                if (pd.msb >= 0) {
                    int step = pd.msb >= pd.lsb ? -1 : 1;
                    for (int k = pd.msb;; k += step) {
                        bits.push_back(pd.name + "[" + to_string(k) + "]");
                        if (k == pd.lsb) break;
                    }
                } else
                    bits.push_back(pd.name);
                if (bits.size() != c.nets.size())
                    die("instance " + in.name + " port " + c.pin + ": " + to_string(c.nets.size()) + " nets for " +
                        to_string(bits.size()) + " bits");
                for (size_t k = 0; k < bits.size(); k++) {
                    const string &n = c.nets[k];
                    if (n.empty()) continue;
                    string target;
                    if (n == "1'b0" || n == "1'b1") target = n == "1'b0" ? D.nets[D.netConst0].name : D.nets[D.netConst1].name;
                    else {
                        auto it = portMap.find(n);
                        target = it != portMap.end() ? it->second : flatName(prefix, n);
                    }
                    pm[bits[k]] = target;
                }
            }
            int t = tile;
            if (!O.tileModule.empty() && s.name == O.tileModule) {
                t = D.tileNames.size();
                D.tileNames.push_back(flatName(prefix, in.name));
            }
            flatten(modules, s, flatName(prefix, in.name), t, pm);
            continue;
        }
        auto li = D.libIndex.find(in.type);
        if (li == D.libIndex.end()) die("instance " + in.name + ": no Liberty cell or module " + in.type);
        const LibCell &lc = D.libs[li->second];
        if (!lc.unsupported.empty()) die("instance " + flatName(prefix, in.name) + ": cell " + lc.name + " is not modelled: " + lc.unsupported);
        Cell c;
        c.name = flatName(prefix, in.name);
        c.lib = li->second;
        c.tile = tile;
        c.pinNet.assign(lc.pins.size(), -1);
        for (const Conn &cn : in.conns) {
            auto pi = lc.pinIndex.find(cn.pin);
            if (pi == lc.pinIndex.end()) {
                // power pins are not in the netlist; any other unknown pin is an error
                die("instance " + c.name + ": cell " + lc.name + " has no signal pin " + cn.pin);
            }
            if (lc.kind == 4) {
                for (const string &n : cn.nets) {
                    if (n.empty()) continue;
                    int id = resolve(n);
                    if (lc.pins[pi->second].dir == 0) c.macroIn.push_back(id);
                    else c.macroOut.push_back(id);
                }
                continue;
            }
            if (cn.nets.size() > 1) die("instance " + c.name + " pin " + cn.pin + " has several nets");
            if (cn.nets.empty() || cn.nets[0].empty()) continue;
            c.pinNet[pi->second] = resolve(cn.nets[0]);
        }
        D.cells.push_back(c);
    }
}

// ------------------------------------------------------------------------------------------------
// MODEL BUILDING

struct Model {
    // per cell roles
    vector<int> flopDomain;       // per cell: clock domain of a scan flop (-1 none; -2 unclocked)
    vector<vector<int>> flopGates;  // per scan flop cell: ICG cells on its clock path
    vector<int> capGate;          // per cell: its CAP gate, or -1
    vector<int> stateCells;       // scan flops with a clock (loadable)
    vector<int> syncCells;        // other flops (settled from held inputs)
    vector<int> heldPorts;        // port indices of held inputs
    vector<bool> clockPathPin;    // per (cell,pin) flattened: on a clock path
    vector<int> pinBase;          // per cell: first flat pin index
    int pinCount = 0;
    vector<bool> scanPathPin;     // pin on a scan path
    vector<int8_t> scanEnPin;     // pin on the scan enable tree: parity (0/1), -1 none
    vector<Chain> chains;
    vector<int> cellChain, cellChainPos;
    vector<bool> unusedCell;
};
static Model M;

static bool isBufInv(const LibCell &lc, bool &inverts) {
    if (lc.kind != 0 || lc.inputs.size() != 1 || lc.outputs.size() != 1) return false;
    W in[16];
    in[0] = W0;
    W a = evalExpr(lc.outExpr[0], in);
    in[0] = W1;
    W b = evalExpr(lc.outExpr[0], in);
    if (a == W0 && b == W1) {
        inverts = false;
        return true;
    }
    if (a == W1 && b == W0) {
        inverts = true;
        return true;
    }
    return false;
}

static int addNetSynthetic(const string &name) {
    int id = D.net(name);
    return id;
}

static int portByName(const string &n) {
    for (int i = 0; i < (int)D.ports.size(); i++)
        if (D.ports[i].name == n) return i;
    return -1;
}

static void buildModel() {
    // nets: drivers and loads
    for (int c = 0; c < (int)D.cells.size(); c++) {
        Cell &cell = D.cells[c];
        const LibCell &lc = D.libs[cell.lib];
        for (int p = 0; p < (int)lc.pins.size(); p++) {
            int n = cell.pinNet[p];
            if (n < 0) continue;
            if (lc.pins[p].dir == 1) {
                if (D.nets[n].cellDriver >= 0 || D.nets[n].kind == NK_PI)
                    die("net " + D.nets[n].name + " has two drivers");
                if (n == D.netConst0 || n == D.netConst1) die("a cell output drives a constant");
                D.nets[n].cellDriver = c;
                D.nets[n].cellDriverPin = p;
            } else
                D.nets[n].loads.push_back({c, p});
        }
        for (int n : cell.macroOut) {
            if (D.nets[n].cellDriver >= 0) die("net " + D.nets[n].name + " has two drivers");
            D.nets[n].cellDriver = c;
            D.nets[n].kind = NK_XSRC;
        }
        for (int n : cell.macroIn) D.nets[n].observedExtra = true;
    }
    for (auto &pt : D.ports) {
        Net &n = D.nets[pt.net];
        if (pt.dir == 0) {
            if (n.cellDriver >= 0) die("input port " + pt.name + " is driven by a cell");
            n.kind = NK_PI;
        } else if (pt.role == 0 || pt.role == 5)
            n.observedExtra = true;
    }
    D.nets[D.netConst0].kind = NK_CONST0;
    D.nets[D.netConst1].kind = NK_CONST1;

    int nc = D.cells.size();
    M.pinBase.resize(nc);
    for (int c = 0; c < nc; c++) {
        M.pinBase[c] = M.pinCount;
        M.pinCount += D.libs[D.cells[c].lib].pins.size();
    }
    M.clockPathPin.assign(M.pinCount, false);
    M.scanPathPin.assign(M.pinCount, false);
    M.scanEnPin.assign(M.pinCount, -1);
    M.flopDomain.assign(nc, -1);
    M.flopGates.assign(nc, {});
    M.capGate.assign(nc, -1);
    M.cellChain.assign(nc, -1);
    M.cellChainPos.assign(nc, -1);
    M.unusedCell.assign(nc, false);

    // clock paths: from every flop's and clock gate's clock pin back to a port
    auto traceClock = [&](int c, int clkPin, vector<int> &icgs, int &domain) {
        int n = D.cells[c].pinNet[clkPin];
        M.clockPathPin[M.pinBase[c] + clkPin] = true;
        domain = -2;
        int guard = 0;
        while (n >= 0) {
            if (++guard > 1000) die("clock path of " + D.cells[c].name + " loops");
            Net &net = D.nets[n];
            if (net.kind == NK_PI) {
                for (int k = 0; k < (int)D.clockNames.size(); k++)
                    if (net.name == D.clockNames[k]) domain = k;
                if (domain < 0) die("clock of " + D.cells[c].name + " comes from port " + net.name);
                return;
            }
            if (n == D.netConst0 || n == D.netConst1) return;  // unclocked
            int d = net.cellDriver;
            if (d < 0) die("clock net " + net.name + " has no driver");
            const LibCell &lc = D.libs[D.cells[d].lib];
            M.clockPathPin[M.pinBase[d] + net.cellDriverPin] = true;
            bool inv;
            if (lc.kind == 3) {
                icgs.push_back(d);
                M.clockPathPin[M.pinBase[d] + lc.pCLK] = true;
                n = D.cells[d].pinNet[lc.pCLK];
            } else if (isBufInv(lc, inv)) {
                if (inv) die("clock path of " + D.cells[c].name + " inverts at " + D.cells[d].name);
                M.clockPathPin[M.pinBase[d] + lc.inputs[0]] = true;
                n = D.cells[d].pinNet[lc.inputs[0]];
            } else if (lc.kind == 0 && lc.inputs.empty()) {
                return;  // tie cell: unclocked
            } else
                die("clock path of " + D.cells[c].name + " passes through " + D.cells[d].name + " (" + lc.name + ")");
        }
    };
    for (int c = 0; c < nc; c++) {
        const LibCell &lc = D.libs[D.cells[c].lib];
        if (lc.kind == 1 || lc.kind == 2) {
            vector<int> icgs;
            int domain;
            traceClock(c, lc.pCLK, icgs, domain);
            M.flopDomain[c] = domain;
            M.flopGates[c] = icgs;
        }
    }
    for (int c = 0; c < nc; c++) {
        const LibCell &lc = D.libs[D.cells[c].lib];
        if (lc.kind == 3) {
            vector<int> icgs;
            int domain;
            traceClock(c, lc.pCLK, icgs, domain);
        }
    }

    // gates
    auto newGate = [&](GateKind k, int cell, int out) {
        Gate g;
        g.kind = k;
        g.cell = cell;
        g.out = out;
        D.gates.push_back(g);
        int id = D.gates.size() - 1;
        if (out >= 0) {
            if (D.nets[out].kind != NK_NONE && D.nets[out].kind != NK_GATE)
                die("net " + D.nets[out].name + " is driven twice in the model");
            D.nets[out].kind = NK_GATE;
            D.nets[out].gate = id;
        }
        if (cell >= 0) D.cells[cell].gates.push_back(id);
        return id;
    };
    static vector<Expr> synthExpr;
    synthExpr.reserve(64);
    auto andExpr = [&](int n) -> const Expr * {
        for (auto &e : synthExpr)
            if ((int)e.code.size() == 2 * n - 1 && e.code[0].op == OP_IN) {
                bool ok = true;
                for (int k = 0; k < n; k++)
                    if (e.code[k == 0 ? 0 : 2 * k - 1].op != OP_IN || e.code[k == 0 ? 0 : 2 * k - 1].arg != k) ok = false;
                if (ok && e.code.back().op == OP_AND) return &e;
            }
        Expr e;
        e.code.push_back({OP_IN, 0});
        for (int k = 1; k < n; k++) e.code.push_back({OP_IN, (uint8_t)k}), e.code.push_back({OP_AND, 0});
        synthExpr.push_back(e);
        return &synthExpr.back();
    };
    static Expr orExpr = Expr{{{OP_IN, 0}, {OP_IN, 1}, {OP_OR, 0}}};
    static Expr bufExpr = Expr{{{OP_IN, 0}}};

    for (int c = 0; c < nc; c++) {
        Cell &cell = D.cells[c];
        const LibCell &lc = D.libs[cell.lib];
        if (lc.kind == 0) {
            for (size_t k = 0; k < lc.outputs.size(); k++) {
                int o = lc.outputs[k];
                int n = cell.pinNet[o];
                if (n < 0) continue;  // unloaded output: no gate
                int g = newGate(GK_CELL, c, n);
                Gate &G = D.gates[g];
                G.expr = &lc.outExpr[k];
                G.outPin = o;
                for (int i : lc.inputs) {
                    int in = cell.pinNet[i];
                    if (in < 0) die("input " + lc.pins[i].name + " of " + cell.name + " is unconnected");
                    G.in.push_back(in);
                    G.pin.push_back(i);
                }
            }
        }
    }
    // clock gates: enable = ENA | SE
    vector<int> icgEnableNet(nc, -1);
    for (int c = 0; c < nc; c++) {
        const LibCell &lc = D.libs[D.cells[c].lib];
        if (lc.kind != 3) continue;
        int n = addNetSynthetic(D.cells[c].name + "/<enable>");
        int g = newGate(GK_ICGEN, c, n);
        Gate &G = D.gates[g];
        int ena = D.cells[c].pinNet[lc.pENA];
        if (ena < 0) die("clock gate " + D.cells[c].name + " has no enable");
        if (lc.pTE >= 0) {
            int te = D.cells[c].pinNet[lc.pTE];
            if (te < 0) die("clock gate " + D.cells[c].name + " has no test enable");
            G.in = {ena, te};
            G.pin = {(int8_t)lc.pENA, (int8_t)lc.pTE};
            G.expr = &orExpr;
        } else {
            G.in = {ena};
            G.pin = {(int8_t)lc.pENA};
            G.expr = &bufExpr;
        }
        icgEnableNet[c] = n;
    }
    // scan flops: state net = QN, capture gate; other flops: settled function of held inputs
    map<vector<int>, int> enableAnd;
    for (int c = 0; c < nc; c++) {
        Cell &cell = D.cells[c];
        const LibCell &lc = D.libs[cell.lib];
        if (lc.kind != 1 && lc.kind != 2) continue;
        int q = cell.pinNet[lc.pQ];
        if (lc.kind == 2) {
            if (M.flopDomain[c] < 0) die("flop " + cell.name + " off the chains has no clock");
            M.syncCells.push_back(c);
            continue;  // gate made once the held inputs are known
        }
        if (M.flopDomain[c] == -2) {
            // no clock: never loaded, an X source
            if (q >= 0) D.nets[q].kind = NK_XSRC, D.nets[q].cellDriver = c;
            continue;
        }
        if (q < 0) die("scan flop " + cell.name + " has no output net");
        D.nets[q].kind = NK_STATE;
        M.stateCells.push_back(c);
        int en = -1;
        vector<int> icgs = M.flopGates[c];
        if (icgs.size() == 1) en = icgEnableNet[icgs[0]];
        else if (icgs.size() > 1) {
            vector<int> key;
            for (int i : icgs) key.push_back(icgEnableNet[i]);
            sort(key.begin(), key.end());
            auto it = enableAnd.find(key);
            if (it != enableAnd.end()) en = it->second;
            else {
                string name = "<enable";
                for (int k : key) name += " " + D.nets[k].name;
                name += ">";
                en = addNetSynthetic(name);
                int g = newGate(GK_ENAND, -1, en);
                D.gates[g].in = key;
                D.gates[g].pin.assign(key.size(), -1);
                D.gates[g].expr = andExpr(key.size());
                enableAnd[key] = en;
            }
        }
        int capNet = addNetSynthetic(cell.name + "/<capture>");
        int g = newGate(GK_CAP, c, capNet);
        Gate &G = D.gates[g];
        // inputs in pin order of D, SE, SI, then enable and state
        for (int p : {lc.pD, lc.pSE, lc.pSI}) {
            int n = cell.pinNet[p];
            if (n < 0) die("scan flop " + cell.name + " pin " + lc.pins[p].name + " is unconnected");
            G.in.push_back(n);
            G.pin.push_back(p);
        }
        G.in.push_back(en >= 0 ? en : D.netConst1);
        G.pin.push_back(-1);
        G.in.push_back(q);
        G.pin.push_back(-1);
        G.domain = M.flopDomain[c];
        M.capGate[c] = g;
    }
    // held ports
    for (auto &h : O.held) {
        int p = portByName(h);
        if (p >= 0) M.heldPorts.push_back(p);
    }
    for (int c : M.syncCells) {
        const LibCell &lc = D.libs[D.cells[c].lib];
        int q = D.cells[c].pinNet[lc.pQ];
        if (q < 0) continue;
        int g = newGate(GK_SYNC, c, q);
        Gate &G = D.gates[g];
        for (int p : M.heldPorts) {
            G.in.push_back(D.ports[p].net);
            G.pin.push_back(-1);
        }
        G.outPin = lc.pQ;
    }
    // fanout and levels
    for (int g = 0; g < (int)D.gates.size(); g++)
        for (int n : D.gates[g].in)
            if (n >= 0) D.nets[n].fanout.push_back(g);
    for (auto &n : D.nets) {
        sort(n.fanout.begin(), n.fanout.end());
        n.fanout.erase(unique(n.fanout.begin(), n.fanout.end()), n.fanout.end());
    }
    // nets with neither driver nor kind: undriven (X)
    for (int n = 0; n < (int)D.nets.size(); n++)
        if (D.nets[n].kind == NK_NONE) {
            if (D.nets[n].cellDriver >= 0) {
                const LibCell &lc = D.libs[D.cells[D.nets[n].cellDriver].lib];
                if (lc.kind == 3) D.nets[n].kind = NK_CLOCK;
                else if (lc.kind == 0) die("net " + D.nets[n].name + " driven by " + D.cells[D.nets[n].cellDriver].name + " has no model");
                else D.nets[n].kind = NK_XSRC;
            } else if (!D.nets[n].loads.empty())
                D.nets[n].kind = NK_XSRC;  // undriven: X
        }
    // levelize (Kahn)
    vector<int> indeg(D.gates.size(), 0);
    for (int g = 0; g < (int)D.gates.size(); g++) {
        if (D.gates[g].kind == GK_SYNC) continue;
        vector<int> ins;
        for (int n : D.gates[g].in)
            if (n >= 0 && D.nets[n].kind == NK_GATE) ins.push_back(n);
        sort(ins.begin(), ins.end());
        indeg[g] = unique(ins.begin(), ins.end()) - ins.begin();
    }
    // SYNC gates read ports only
    vector<int> queue;
    for (int g = 0; g < (int)D.gates.size(); g++)
        if (indeg[g] == 0) queue.push_back(g);
    size_t head = 0;
    while (head < queue.size()) {
        int g = queue[head++];
        int lvl = 0;
        for (int n : D.gates[g].in)
            if (n >= 0 && D.nets[n].kind == NK_GATE) lvl = max(lvl, D.nets[n].level);
        D.gates[g].level = lvl + 1;
        D.nets[D.gates[g].out].level = lvl + 1;
        D.maxLevel = max(D.maxLevel, lvl + 1);
        for (int h : D.nets[D.gates[g].out].fanout)
            if (D.gates[h].kind != GK_SYNC && --indeg[h] == 0) queue.push_back(h);
    }
    if (queue.size() != D.gates.size()) {
        string some;
        int shown = 0;
        for (int g = 0; g < (int)D.gates.size() && shown < 8; g++)
            if (indeg[g] > 0) {
                some += " " + D.nets[D.gates[g].out].name + (D.gates[g].cell >= 0 ? "(" + D.cells[D.gates[g].cell].name + ")" : "");
                shown++;
            }
        // follow unresolved inputs to show a cycle
        int g0 = -1;
        for (int g = 0; g < (int)D.gates.size(); g++)
            if (indeg[g] > 0) { g0 = g; break; }
        string path;
        set<int> seen;
        int g = g0;
        for (int step = 0; step < 60 && g >= 0 && !seen.count(g); step++) {
            seen.insert(g);
            path += " -> " + D.nets[D.gates[g].out].name;
            int nxt = -1;
            for (int n : D.gates[g].in)
                if (n >= 0 && D.nets[n].kind == NK_GATE && indeg[D.nets[n].gate] > 0) { nxt = D.nets[n].gate; break; }
            g = nxt;
        }
        die("the netlist has a combinational loop through" + some + "; path" + path);
    }
    D.order = queue;
    stable_sort(D.order.begin(), D.order.end(), [](int a, int b) { return D.gates[a].level < D.gates[b].level; });
}

// ------------------------------------------------------------------------------------------------
// SCAN CHAINS: traced from each scan-in port through buffers and inverters to the next SI pin

static void traceChains() {
    int nc = D.cells.size();
    vector<int> siCellOfNet;  // not used
    for (int p = 0; p < (int)D.ports.size(); p++) {
        if (D.ports[p].role != 4) continue;
        Chain ch;
        ch.in = D.ports[p].name;
        ch.inPort = p;
        string idx = ch.in.substr(O.scanIn.size());
        ch.out = O.scanOut + idx;
        ch.outPort = portByName(ch.out);
        if (ch.outPort < 0) die("no scan-out port " + ch.out);
        ch.name = idx.size() > 2 ? "chain" + idx.substr(1, idx.size() - 2) : "chain0";
        int n = D.ports[p].net;
        bool parity = false;
        int guard = 0;
        for (;;) {
            // search loads through buffers and inverters (depth-first, recording the path)
            struct Step {
                int net;
                bool parity;
                vector<pair<int, int>> path;  // (cell, pin) on the way
            };
            vector<Step> stack = {{n, parity, {}}};
            vector<pair<Step, pair<int, int>>> found;  // SI pins found
            bool toOut = false;
            Step outStep;
            while (!stack.empty()) {
                Step s = stack.back();
                stack.pop_back();
                if (s.net == D.ports[ch.outPort].net) toOut = true, outStep = s;
                for (auto [c, pin] : D.nets[s.net].loads) {
                    const LibCell &lc = D.libs[D.cells[c].lib];
                    bool inv;
                    if (lc.kind == 1 && pin == lc.pSI) found.push_back({s, {c, pin}});
                    else if (isBufInv(lc, inv) && s.path.size() < 400) {
                        int o = D.cells[c].pinNet[lc.outputs[0]];
                        if (o < 0) continue;
                        Step t{o, (bool)(s.parity ^ inv), s.path};
                        t.path.push_back({c, pin});
                        t.path.push_back({c, lc.outputs[0]});
                        stack.push_back(t);
                    }
                }
            }
            if (found.size() + (toOut ? 1 : 0) != 1)
                die(ch.name + ": " + to_string(found.size()) + " scan inputs and " + to_string(toOut) +
                    " scan outputs follow net " + D.nets[n].name);
            const Step &s = toOut ? outStep : found[0].first;
            for (auto [c, pin] : s.path) M.scanPathPin[M.pinBase[c] + pin] = true;
            if (toOut) {
                ch.outInv = s.parity;
                break;
            }
            int c = found[0].second.first;
            const LibCell &lc = D.libs[D.cells[c].lib];
            if (M.cellChain[c] >= 0) die(ch.name + ": " + D.cells[c].name + " is on two chains");
            M.scanPathPin[M.pinBase[c] + lc.pSI] = true;
            M.scanPathPin[M.pinBase[c] + lc.pQ] = true;
            bool inv = s.parity ^ lc.shiftInverts;
            M.cellChain[c] = D.ports[p].net;  // temporary: chain marker
            ch.cells.push_back({c, inv});
            n = D.cells[c].pinNet[lc.pQ];
            if (n < 0) die(ch.name + ": " + D.cells[c].name + " output is unconnected");
            parity = false;
            if (++guard > 1000000) die(ch.name + " does not end");
        }
        M.chains.push_back(ch);
    }
    for (int k = 0; k < (int)M.chains.size(); k++) {
        int dom = -1;
        for (int j = 0; j < (int)M.chains[k].cells.size(); j++) {
            int c = M.chains[k].cells[j].cell;
            M.cellChain[c] = k;
            M.cellChainPos[c] = j;
            if (dom == -1) dom = M.flopDomain[c];
        }
        M.chains[k].clockDomain = max(dom, 0);
    }
    for (int c : M.stateCells)
        if (M.cellChain[c] < 0) die("scan flop " + D.cells[c].name + " is on no chain");
    (void)nc;
}

// ------------------------------------------------------------------------------------------------
// SCAN ENABLE TREE: pins between the scan enable port and the flops' SE pins, with their parity

static void traceScanEnable() {
    int p = portByName(O.scanEnable);
    if (p < 0) return;
    function<bool(int, bool)> walk = [&](int n, bool parity) -> bool {
        bool reaches = false;
        for (auto [c, pin] : D.nets[n].loads) {
            const LibCell &lc = D.libs[D.cells[c].lib];
            bool inv;
            if (lc.kind == 1 && pin == lc.pSE) {
                M.scanEnPin[M.pinBase[c] + pin] = parity;
                reaches = true;
            } else if (isBufInv(lc, inv)) {
                int o = D.cells[c].pinNet[lc.outputs[0]];
                if (o >= 0 && walk(o, parity ^ inv)) {
                    M.scanEnPin[M.pinBase[c] + pin] = parity;
                    M.scanEnPin[M.pinBase[c] + lc.outputs[0]] = parity ^ inv;
                    reaches = true;
                }
            }
        }
        return reaches;
    };
    walk(D.ports[p].net, false);
}

// ------------------------------------------------------------------------------------------------
// GOOD SIMULATION, 64 patterns a word

struct Pattern {
    vector<u64> state;  // one bit per state cell (index into M.stateCells)
    vector<int8_t> held;  // per held port: 0/1
    int clock = 0;       // capture clock domain
};

// Assigns the sources of a batch and simulates. val has one W per net.
struct Sim {
    vector<W> val;
    u64 valid = 0;
    u64 domainMask[8] = {0};
};

static vector<int> stateIndexOfCell;  // per cell: index in M.stateCells or -1
static vector<W> syncTable;           // per sync gate: table over held combos stored as W? (see below)

// SYNC gate function: the settled QN for every combination of the held inputs.
// syncValue[g][combo] in {0,1,2=X}
static unordered_map<int, vector<int8_t>> syncValue;

static inline W syncEval(const Gate &G, const W *in, const vector<int8_t> &table) {
    // in[k]: held input k; combos indexed by bits (held k -> bit k)
    int k = G.in.size();
    W r = {0, 0};
    for (int combo = 0; combo < (1 << k); combo++) {
        u64 m = ~0ULL;
        for (int j = 0; j < k; j++) m &= ((combo >> j) & 1) ? in[j].one : in[j].zero;
        if (table[combo] == 1) r.one |= m;
        else if (table[combo] == 0) r.zero |= m;
    }
    return r;
}

struct Frame {
    // constants and free inputs of a mode
    vector<int8_t> portValue;  // per port: 0,1, 2 = X, 3 = controllable
};

static Frame F_normal, F_free, F_const;

static inline W evalGate(const Gate &G, const vector<W> &val) {
    W in[16];
    int k = G.in.size();
    if (G.kind == GK_SYNC) {
        for (int j = 0; j < k; j++) in[j] = val[G.in[j]];
        return syncEval(G, in, syncValue[G.cell]);
    }
    for (int j = 0; j < k; j++) in[j] = G.in[j] >= 0 ? val[G.in[j]] : WX;
    if (G.kind == GK_CAP) {
        const LibCell &lc = D.libs[D.cells[G.cell].lib];
        W pins[16];
        pins[lc.pD] = in[0];
        pins[lc.pSE] = in[1];
        pins[lc.pSI] = in[2];
        W ns = evalExpr(lc.nextExpr, pins);
        W en = in[3], q = in[4];
        W r;
        r.one = (en.one & ns.one) | (en.zero & q.one) | (ns.one & q.one);
        r.zero = (en.one & ns.zero) | (en.zero & q.zero) | (ns.zero & q.zero);
        return r;
    }
    return evalExpr(*G.expr, in);
}

// fault-injected evaluation: pin index p of the owning cell forced to v
static inline W evalGatePin(const Gate &G, const vector<W> &val, int pin, W forced) {
    W in[16];
    int k = G.in.size();
    for (int j = 0; j < k; j++) in[j] = G.in[j] >= 0 ? val[G.in[j]] : WX;
    for (int j = 0; j < k; j++)
        if (G.pin[j] == pin) in[j] = forced;
    if (G.kind == GK_CAP) {
        const LibCell &lc = D.libs[D.cells[G.cell].lib];
        W pins[16];
        pins[lc.pD] = in[0];
        pins[lc.pSE] = in[1];
        pins[lc.pSI] = in[2];
        W ns = evalExpr(lc.nextExpr, pins);
        W en = in[3], q = in[4];
        W r;
        r.one = (en.one & ns.one) | (en.zero & q.one) | (ns.one & q.one);
        r.zero = (en.one & ns.zero) | (en.zero & q.zero) | (ns.zero & q.zero);
        return r;
    }
    if (G.kind == GK_SYNC) return evalGate(G, val);  // pin faults of settled flops use their own tables
    return evalExpr(*G.expr, in);
}

static void setSources(vector<W> &val, const vector<Pattern> &pats, const Frame &fr) {
    int np = pats.size();
    u64 validMask = np == 64 ? ~0ULL : ((1ULL << np) - 1);
    for (int n = 0; n < (int)D.nets.size(); n++) {
        switch (D.nets[n].kind) {
        case NK_CONST0: val[n] = {0, validMask}; break;
        case NK_CONST1: val[n] = {validMask, 0}; break;
        default: val[n] = WX;
        }
    }
    for (int p = 0; p < (int)D.ports.size(); p++) {
        if (D.ports[p].dir != 0) continue;
        int v = fr.portValue[p];
        int n = D.ports[p].net;
        if (v == 0) val[n] = {0, validMask};
        else if (v == 1) val[n] = {validMask, 0};
        else val[n] = WX;
    }
    for (int k = 0; k < (int)M.heldPorts.size(); k++) {
        W w = WX;
        for (int i = 0; i < np; i++) {
            if (pats[i].held[k]) w.one |= 1ULL << i;
            else w.zero |= 1ULL << i;
        }
        val[D.ports[M.heldPorts[k]].net] = w;
    }
    for (int s = 0; s < (int)M.stateCells.size(); s++) {
        W w;
        for (int i = 0; i < np; i++) {
            if ((pats[i].state[s >> 6] >> (s & 63)) & 1) w.one |= 1ULL << i;
            else w.zero |= 1ULL << i;
        }
        int c = M.stateCells[s];
        val[D.cells[c].pinNet[D.libs[D.cells[c].lib].pQ]] = w;
    }
}

static void simulate(vector<W> &val) {
    for (int g : D.order) val[D.gates[g].out] = evalGate(D.gates[g], val);
}

// ------------------------------------------------------------------------------------------------
// FAULTS

enum FClass : uint8_t { FC_NONE, FC_DT, FC_DC, FC_UU, FC_TI, FC_RE, FC_BL, FC_XU, FC_AB, FC_ND };
static const char *className[] = {"--", "DT", "DC", "UU", "TI", "RE", "BL", "XU", "AB", "ND"};

struct Fault {
    int cell, pin;
    int8_t value;
    int rep = -1;      // representative fault (collapsed), itself if representative
    int members = 1;   // for representatives
    FClass cls = FC_NONE;
    int pattern = -1;  // detecting pattern
    int region = 0;
    // settled-flop override: sync gates whose table changes under this fault
    vector<pair<int, vector<int8_t>>> syncOverride;
};
static vector<Fault> faults;
static vector<int> reps;  // representative fault ids

static int findRep(vector<int> &parent, int a) {
    while (parent[a] != a) a = parent[a] = parent[parent[a]];
    return a;
}

// truth table of one cell output with an optional pin forced
// Truth table of one output of cell c over the distinct nets at its inputs: inputs on one net are
// one variable, and inputs on a constant take its value. forcedPin (if not -1) is held at forcedValue.
static vector<int8_t> cellTable(int c, int outIdx, int forcedPin, int forcedValue) {
    const Cell &cell = D.cells[c];
    const LibCell &lc = D.libs[cell.lib];
    int k = lc.inputs.size();
    vector<int> var(k, -1), fixed(k, -1);
    vector<int> nets;
    for (int j = 0; j < k; j++) {
        int n = cell.pinNet[lc.inputs[j]];
        if (n == D.netConst0 || n == D.netConst1) {
            fixed[j] = n == D.netConst1;
            continue;
        }
        int v = find(nets.begin(), nets.end(), n) - nets.begin();
        if (v == (int)nets.size()) nets.push_back(n);
        var[j] = v;
    }
    int nv = nets.size();
    vector<int8_t> t(1 << nv);
    for (int m = 0; m < (1 << nv); m++) {
        W in[16];
        for (int j = 0; j < k; j++) in[j] = fixed[j] >= 0 ? (fixed[j] ? W1 : W0) : ((m >> var[j]) & 1) ? W1 : W0;
        for (int j = 0; j < k; j++)
            if (lc.inputs[j] == forcedPin) in[j] = forcedValue ? W1 : W0;
        W r = evalExpr(lc.outExpr[outIdx], in);
        t[m] = r == W1 ? 1 : 0;
    }
    return t;
}

static vector<char> localRedundant;

static void buildFaults() {
    int nc = D.cells.size();
    for (int c = 0; c < nc; c++) {
        const LibCell &lc = D.libs[D.cells[c].lib];
        if (lc.kind == 4) continue;
        // outputs first, then inputs, in pin order
        for (int pass = 0; pass < 2; pass++)
            for (int p = 0; p < (int)lc.pins.size(); p++) {
                if ((lc.pins[p].dir == 1) != (pass == 0)) continue;
                for (int v = 0; v < 2; v++) {
                    Fault f;
                    f.cell = c;
                    f.pin = p;
                    f.value = v;
                    faults.push_back(f);
                }
            }
    }
    // collapsing: equal faulty functions within a combinational cell, and fanout-free nets
    vector<int> parent(faults.size());
    iota(parent.begin(), parent.end(), 0);
    auto unite = [&](int a, int b) {
        a = findRep(parent, a), b = findRep(parent, b);
        if (a == b) return;
        if (a < b) parent[b] = a;
        else parent[a] = b;
    };
    vector<int> firstFault(nc, -1);
    for (int i = (int)faults.size() - 1; i >= 0; i--) firstFault[faults[i].cell] = i;
    auto faultId = [&](int c, int pin, int v) {
        int i = firstFault[c];
        while (i < (int)faults.size() && faults[i].cell == c) {
            if (faults[i].pin == pin && faults[i].value == v) return i;
            i++;
        }
        return -1;
    };
    for (int c = 0; c < nc; c++) {
        const LibCell &lc = D.libs[D.cells[c].lib];
        if (lc.kind != 0 || lc.inputs.empty()) continue;
        // only outputs that are connected matter; a cell with one connected output is compared on it
        map<vector<int8_t>, int> seen;
        for (int i = firstFault[c]; i < (int)faults.size() && faults[i].cell == c; i++) {
            const Fault &f = faults[i];
            vector<int8_t> sig;
            for (size_t k = 0; k < lc.outputs.size(); k++) {
                int o = lc.outputs[k];
                if (D.cells[c].pinNet[o] < 0) continue;
                vector<int8_t> t;
                if (lc.pins[f.pin].dir == 1) {
                    if (f.pin == o) t.assign(1 << lc.inputs.size(), f.value);
                    else t = cellTable(c, k, -1, 0);
                } else
                    t = cellTable(c, k, f.pin, f.value);
                sig.insert(sig.end(), t.begin(), t.end());
                sig.push_back(9);
            }
            // an unconnected output pin's fault is not merged (it is unused)
            if (lc.pins[f.pin].dir == 1 && D.cells[c].pinNet[f.pin] < 0) continue;
            auto it = seen.find(sig);
            if (it == seen.end()) seen[sig] = i;
            else unite(it->second, i);
        }
    }
    // An input pin's fault that leaves every connected output's function of the cell's distinct
    // input nets as it is (a pin on the same net as another pin of the cell, or beside a constant)
    // is redundant at the cell itself.
    localRedundant.assign(faults.size(), 0);
    for (int c = 0; c < nc; c++) {
        const LibCell &lc = D.libs[D.cells[c].lib];
        if (lc.kind != 0 || lc.inputs.empty()) continue;
        vector<vector<int8_t>> goodTables;
        vector<int> outs;
        for (size_t k = 0; k < lc.outputs.size(); k++)
            if (D.cells[c].pinNet[lc.outputs[k]] >= 0) outs.push_back(k), goodTables.push_back(cellTable(c, k, -1, 0));
        if (outs.empty()) continue;
        for (int i = firstFault[c]; i < (int)faults.size() && faults[i].cell == c; i++) {
            if (lc.pins[faults[i].pin].dir != 0) continue;
            bool same = true;
            for (size_t q = 0; q < outs.size() && same; q++)
                if (cellTable(c, outs[q], faults[i].pin, faults[i].value) != goodTables[q]) same = false;
            if (same) localRedundant[i] = 1;
        }
    }
    for (int n = 0; n < (int)D.nets.size(); n++) {
        Net &net = D.nets[n];
        if (net.cellDriver < 0 || net.kind == NK_XSRC || net.kind == NK_CLOCK) continue;
        if (net.loads.size() != 1 || net.observedExtra) continue;
        const LibCell &dl = D.libs[D.cells[net.cellDriver].lib];
        if (dl.kind == 4) continue;
        auto [lc, lp] = net.loads[0];
        for (int v = 0; v < 2; v++) {
            int a = faultId(net.cellDriver, net.cellDriverPin, v), b = faultId(lc, lp, v);
            if (a >= 0 && b >= 0) unite(a, b);
        }
    }
    for (int i = 0; i < (int)faults.size(); i++) {
        faults[i].rep = findRep(parent, i);
        faults[i].members = 0;
    }
    for (int i = 0; i < (int)faults.size(); i++) faults[faults[i].rep].members++;
    for (int i = 0; i < (int)faults.size(); i++)
        if (faults[i].rep == i) reps.push_back(i);
    // an equivalent of a locally redundant fault is redundant too
    for (int i = 0; i < (int)faults.size(); i++)
        if (localRedundant[i]) localRedundant[faults[i].rep] = 1;
}

// ------------------------------------------------------------------------------------------------
// SETTLED FLOPS: the flops off the chains settle during the load from the held inputs. Their QN
// for each combination of held inputs is found by simulating the shift frame (scan enable and test
// mode at their shift values, both clocks running, every scan flop X) four cycles from X. A fault
// in the cone that feeds them is simulated the same way to find its tables.

static vector<vector<int8_t>> settleTables(int faultId) {
    int nh = M.heldPorts.size();
    vector<vector<int8_t>> tables(M.syncCells.size(), vector<int8_t>(1 << nh, 2));
    // one batch: pattern bit = combo
    int combos = 1 << nh;
    u64 valid = combos == 64 ? ~0ULL : ((1ULL << combos) - 1);
    vector<W> val(D.nets.size(), WX);
    // constants
    Frame fr;
    fr.portValue.assign(D.ports.size(), 2);
    for (auto &[name, v] : O.shiftConst) {
        int p = portByName(name);
        if (p >= 0) fr.portValue[p] = v;
    }
    vector<W> state(M.syncCells.size(), WX);
    const Fault *f = faultId >= 0 ? &faults[faultId] : nullptr;
    for (int cycle = 0; cycle < 4; cycle++) {
        for (int n = 0; n < (int)D.nets.size(); n++) {
            switch (D.nets[n].kind) {
            case NK_CONST0: val[n] = {0, valid}; break;
            case NK_CONST1: val[n] = {valid, 0}; break;
            default: val[n] = WX;
            }
        }
        for (int p = 0; p < (int)D.ports.size(); p++)
            if (D.ports[p].dir == 0 && fr.portValue[p] < 2)
                val[D.ports[p].net] = fr.portValue[p] ? W{valid, 0} : W{0, valid};
        for (int k = 0; k < nh; k++) {
            W w;
            for (int m = 0; m < combos; m++) ((m >> k) & 1 ? w.one : w.zero) |= 1ULL << m;
            val[D.ports[M.heldPorts[k]].net] = w;
        }
        for (size_t s = 0; s < M.syncCells.size(); s++) {
            int c = M.syncCells[s];
            int q = D.cells[c].pinNet[D.libs[D.cells[c].lib].pQ];
            if (q >= 0) val[q] = state[s];
        }
        // evaluate every gate but the settled flops' own
        for (int g : D.order) {
            const Gate &G = D.gates[g];
            if (G.kind == GK_SYNC) continue;
            W r;
            if (f && G.cell == f->cell && D.libs[D.cells[f->cell].lib].pins[f->pin].dir == 0)
                r = evalGatePin(G, val, f->pin, f->value ? W{valid, 0} : W{0, valid});
            else
                r = evalGate(G, val);
            val[G.out] = r;
            if (f && G.cell == f->cell && G.outPin == f->pin) val[G.out] = f->value ? W{valid, 0} : W{0, valid};
        }
        if (f && D.libs[D.cells[f->cell].lib].pins[f->pin].dir == 1 && D.libs[D.cells[f->cell].lib].kind != 0) {
            int n = D.cells[f->cell].pinNet[f->pin];
            if (n >= 0 && D.nets[n].kind != NK_GATE) val[n] = f->value ? W{valid, 0} : W{0, valid};
        }
        // clock the settled flops
        vector<W> next(M.syncCells.size());
        for (size_t s = 0; s < M.syncCells.size(); s++) {
            int c = M.syncCells[s];
            const LibCell &lc = D.libs[D.cells[c].lib];
            W pins[16];
            for (int p = 0; p < (int)lc.pins.size(); p++) {
                int n = D.cells[c].pinNet[p];
                pins[p] = n >= 0 ? val[n] : WX;
                if (f && f->cell == c && f->pin == p) pins[p] = f->value ? W{valid, 0} : W{0, valid};
            }
            // the clock runs unless the fault stops it
            bool clocked = !(f && f->cell == c && f->pin == lc.pCLK);
            W ns = clocked ? evalExpr(lc.nextExpr, pins) : state[s];
            W clr = lc.hasClear ? evalExpr(lc.clearExpr, pins) : W{0, valid};
            W pre = lc.hasPreset ? evalExpr(lc.presetExpr, pins) : W{0, valid};
            // clear forces the state to 0, preset to 1; both: clear_preset_var1 (L)
            W r;
            u64 c1 = clr.one, p1 = pre.one, cx = ~(clr.one | clr.zero), px = ~(pre.one | pre.zero);
            bool bothLow = lc.cpv1 == "L";
            u64 forced0 = c1 & (bothLow ? ~0ULL : ~p1);
            u64 forced1 = p1 & (bothLow ? ~c1 : ~0ULL);
            u64 unknown = (cx | px) & ~(forced0 | forced1);
            r.one = (ns.one & ~forced0 & ~unknown) | forced1;
            r.zero = (ns.zero & ~forced1 & ~unknown) | forced0;
            r.one &= valid;
            r.zero &= valid;
            next[s] = r;
        }
        state = next;
    }
    for (size_t s = 0; s < M.syncCells.size(); s++)
        for (int m = 0; m < combos; m++)
            tables[s][m] = (state[s].one >> m) & 1 ? 1 : (state[s].zero >> m) & 1 ? 0 : 2;
    return tables;
}

// ------------------------------------------------------------------------------------------------
// FAULT SIMULATION (parallel patterns, one fault at a time, event-driven from the site)

struct FaultSimWork {
    vector<W> fval;
    vector<uint32_t> stamp;
    uint32_t now = 0;
    vector<vector<int>> bucket;
    vector<uint32_t> gateStamp;
    FaultSimWork() {
        fval.resize(D.nets.size());
        stamp.assign(D.nets.size(), 0);
        gateStamp.assign(D.gates.size(), 0);
        bucket.resize(D.maxLevel + 2);
    }
};

// observation of a CAP gate: the pattern bits whose capture clock is its domain
static inline u64 detectBits(const W &g, const W &f) { return (g.one & f.zero) | (g.zero & f.one); }

static inline W forcedW(int v, u64 valid) { return v ? W{valid, 0} : W{0, valid}; }

// Returns the detection bits of fault fi against the batch simulated in good[].
// obsMask[domain] gives the pattern bits that pulse that domain; extra observation (macro inputs,
// functional outputs) counts only when obsExtra is non-zero.
static u64 faultSimulate(int fi, const vector<W> &good, const u64 *obsMask, u64 obsExtra, u64 valid, FaultSimWork &w) {
    const Fault &f = faults[fi];
    const Cell &cell = D.cells[f.cell];
    const LibCell &lc = D.libs[cell.lib];
    w.now++;
    if (w.now == 0) {
        fill(w.stamp.begin(), w.stamp.end(), 0);
        fill(w.gateStamp.begin(), w.gateStamp.end(), 0);
        w.now = 1;
    }
    uint32_t now = w.now;
    u64 detected = 0;
    int lowest = D.maxLevel + 1, highest = 0;
    auto value = [&](int n) -> const W & { return w.stamp[n] == now ? w.fval[n] : good[n]; };
    auto schedule = [&](int n) {
        for (int g : D.nets[n].fanout) {
            if (w.gateStamp[g] == now) continue;
            w.gateStamp[g] = now;
            int l = D.gates[g].level;
            w.bucket[l].push_back(g);
            lowest = min(lowest, l);
            highest = max(highest, l);
        }
    };
    auto observe = [&](int n, const W &fv) {
        const Net &net = D.nets[n];
        if (net.observedExtra && obsExtra) detected |= detectBits(good[n], fv) & obsExtra;
    };
    auto setNet = [&](int n, const W &fv) {
        if (fv == good[n]) return;
        w.fval[n] = fv;
        w.stamp[n] = now;
        observe(n, fv);
        schedule(n);
    };
    W forced = forcedW(f.value, valid);
    bool isInput = lc.pins[f.pin].dir == 0;
    if (!isInput) {
        int n = cell.pinNet[f.pin];
        if (n >= 0 && D.nets[n].kind != NK_XSRC && D.nets[n].kind != NK_CLOCK) setNet(n, forced);
    } else {
        for (int g : cell.gates) {
            const Gate &G = D.gates[g];
            bool reads = false;
            for (auto p : G.pin)
                if (p == f.pin) reads = true;
            if (!reads) continue;
            if (w.gateStamp[g] == now) continue;
            w.gateStamp[g] = now;
            W fv = evalGatePin(G, good, f.pin, forced);
            if (G.kind == GK_CAP) {
                detected |= detectBits(good[G.out], fv) & obsMask[G.domain];
                continue;
            }
            setNet(G.out, fv);
        }
    }
    for (auto &[g, table] : f.syncOverride) {
        const Gate &G = D.gates[g];
        W in[16];
        for (size_t j = 0; j < G.in.size(); j++) in[j] = good[G.in[j]];
        W fv = syncEval(G, in, table);
        fv.one &= valid;
        fv.zero &= valid;
        if (w.gateStamp[g] != now) w.gateStamp[g] = now;
        setNet(G.out, fv);
    }
    for (int l = lowest; l <= highest; l++) {
        auto &b = w.bucket[l];
        for (size_t k = 0; k < b.size(); k++) {
            int g = b[k];
            const Gate &G = D.gates[g];
            W in[16];
            int ni = G.in.size();
            for (int j = 0; j < ni; j++) in[j] = G.in[j] >= 0 ? value(G.in[j]) : WX;
            if (G.cell == f.cell && isInput)
                for (int j = 0; j < ni; j++)
                    if (G.pin[j] == f.pin) in[j] = forced;
            W fv;
            if (G.kind == GK_CAP) {
                const LibCell &fl = D.libs[D.cells[G.cell].lib];
                W pins[16];
                pins[fl.pD] = in[0];
                pins[fl.pSE] = in[1];
                pins[fl.pSI] = in[2];
                W ns = evalExpr(fl.nextExpr, pins);
                W en = in[3], q = in[4];
                fv.one = (en.one & ns.one) | (en.zero & q.one) | (ns.one & q.one);
                fv.zero = (en.one & ns.zero) | (en.zero & q.zero) | (ns.zero & q.zero);
                detected |= detectBits(good[G.out], fv) & obsMask[G.domain];
                continue;
            } else if (G.kind == GK_SYNC) {
                bool over = false;
                for (auto &o : f.syncOverride)
                    if (o.first == g) over = true;
                if (over) continue;
                fv = syncEval(G, in, syncValue[G.cell]);
            } else
                fv = evalExpr(*G.expr, in);
            if (G.cell == f.cell && !isInput && G.outPin == f.pin) continue;  // stuck output keeps its value
            setNet(G.out, fv);
        }
        b.clear();
    }
    return detected & valid;
}

// ------------------------------------------------------------------------------------------------
// TEST GENERATION (PODEM): bit 0 the good machine, bit 1 the faulty one
//
// A decision assigns a controllable net (a scan flop's state, a held input, and in the
// classification frames the X sources and free ports). The search is complete: a conflict is
// declared only when the fault can no longer be activated, or no gate of the D-frontier can still
// be changed by an unassigned controllable net. Where a limit cuts the search, the result is
// "aborted", never "untestable".

static const int INF = 1 << 28;

struct Podem {
    vector<W> val;                  // bit0 good, bit1 faulty
    vector<pair<int, W>> trail;     // undo log; n < 0 marks an assignment of net -1-n
    vector<uint32_t> gateStamp;
    uint32_t now = 1;
    vector<vector<int>> bucket;
    int fault = -1;
    int domain = 0;  // observed capture domain; -1: every domain and the extra points
    const vector<int8_t> *controllable = nullptr;
    vector<int8_t> assigned;
    vector<int> assignedList;
    const vector<pair<int, int>> *cc = nullptr;
    const vector<int> *obsDist = nullptr;
    vector<uint32_t> visit, xVisit;
    uint32_t visitNow = 1, xNow = 1;
    bool incomplete = false;
    long work = 0;
    // a reference pattern's good values: choices that agree with it cost less, so that cubes made
    // for different faults agree where they are free, and merge
    const vector<int8_t> *ref = nullptr;
    int refPenalty = 3;
    int pen(int n, int b) const { return ref && (*ref)[n] < 2 && (*ref)[n] != b ? refPenalty : 0; }
    static constexpr u64 G = 1, FB = 2, BOTH = 3;

    Podem() {
        val.assign(D.nets.size(), WX);
        gateStamp.assign(D.gates.size(), 0);
        bucket.resize(D.maxLevel + 2);
        assigned.assign(D.nets.size(), 0);
        visit.assign(D.nets.size(), 0);
        xVisit.assign(D.nets.size(), 0);
    }
    static int gv(const W &w) { return (w.one & 1) ? 1 : (w.zero & 1) ? 0 : 2; }
    static int fv(const W &w) { return (w.one & 2) ? 1 : (w.zero & 2) ? 0 : 2; }
    static bool isD(const W &w) {
        int a = gv(w), b = fv(w);
        return a < 2 && b < 2 && a != b;
    }
    void setVal(int n, W v) {
        if (val[n] == v) return;
        trail.push_back({n, val[n]});
        val[n] = v;
    }
    W evalFaulty(const Gate &g) {
        W in[16];
        int k = g.in.size();
        for (int j = 0; j < k; j++) in[j] = g.in[j] >= 0 ? val[g.in[j]] : WX;
        const Fault *f = fault >= 0 ? &faults[fault] : nullptr;
        bool isInput = f && D.libs[D.cells[f->cell].lib].pins[f->pin].dir == 0;
        if (f && g.cell == f->cell && isInput)
            for (int j = 0; j < k; j++)
                if (g.pin[j] == f->pin) {
                    in[j].one = (in[j].one & G) | (f->value ? FB : 0);
                    in[j].zero = (in[j].zero & G) | (f->value ? 0 : FB);
                }
        W r;
        if (g.kind == GK_CAP) {
            const LibCell &fl = D.libs[D.cells[g.cell].lib];
            W pins[16];
            pins[fl.pD] = in[0];
            pins[fl.pSE] = in[1];
            pins[fl.pSI] = in[2];
            W ns = evalExpr(fl.nextExpr, pins);
            W en = in[3], q = in[4];
            r.one = (en.one & ns.one) | (en.zero & q.one) | (ns.one & q.one);
            r.zero = (en.one & ns.zero) | (en.zero & q.zero) | (ns.zero & q.zero);
        } else if (g.kind == GK_SYNC) {
            r = syncEval(g, in, syncValue[g.cell]);
            if (f)
                for (auto &o : f->syncOverride)
                    if (D.gates[o.first].out == g.out) {
                        W fr = syncEval(g, in, o.second);
                        r.one = (r.one & G) | (fr.one & FB);
                        r.zero = (r.zero & G) | (fr.zero & FB);
                    }
        } else
            r = evalExpr(*g.expr, in);
        if (f && g.cell == f->cell && !isInput && g.outPin == f->pin) {
            r.one = (r.one & G) | (f->value ? FB : 0);
            r.zero = (r.zero & G) | (f->value ? 0 : FB);
        }
        return r;
    }
    void propagate(const vector<int> &changed) {
        now++;
        int lo = D.maxLevel + 1, hi = 0;
        auto sched = [&](int n) {
            for (int g : D.nets[n].fanout) {
                if (gateStamp[g] == now) continue;
                gateStamp[g] = now;
                int l = D.gates[g].level;
                bucket[l].push_back(g);
                lo = min(lo, l);
                hi = max(hi, l);
            }
        };
        for (int n : changed) sched(n);
        for (int l = lo; l <= hi; l++) {
            auto &b = bucket[l];
            for (size_t k = 0; k < b.size(); k++) {
                const Gate &g = D.gates[b[k]];
                W r = evalFaulty(g);
                if (r != val[g.out]) {
                    setVal(g.out, r);
                    sched(g.out);
                }
            }
            b.clear();
        }
    }
    // the fault-free values of a frame with nothing assigned
    void setFrame(const Frame &fr, const vector<int8_t> &ctl, const vector<pair<int, int>> &costs) {
        controllable = &ctl;
        cc = &costs;
        fault = -1;
        trail.clear();
        assignedList.clear();
        for (int n = 0; n < (int)D.nets.size(); n++) {
            switch (D.nets[n].kind) {
            case NK_CONST0: val[n] = {0, BOTH}; break;
            case NK_CONST1: val[n] = {BOTH, 0}; break;
            default: val[n] = WX;
            }
            assigned[n] = 0;
        }
        for (int p = 0; p < (int)D.ports.size(); p++)
            if (D.ports[p].dir == 0 && fr.portValue[p] < 2) val[D.ports[p].net] = forcedW(fr.portValue[p], BOTH);
        for (int g : D.order) val[D.gates[g].out] = evalFaulty(D.gates[g]);
    }
    void injectFault(int fi) {
        fault = fi;
        const Fault &f = faults[fi];
        const Cell &cell = D.cells[f.cell];
        vector<int> changed;
        for (int g : cell.gates) {
            W r = evalFaulty(D.gates[g]);
            if (r != val[D.gates[g].out]) setVal(D.gates[g].out, r), changed.push_back(D.gates[g].out);
        }
        for (auto &o : f.syncOverride) {
            W r = evalFaulty(D.gates[o.first]);
            int n = D.gates[o.first].out;
            if (r != val[n]) setVal(n, r), changed.push_back(n);
        }
        const LibCell &lc = D.libs[cell.lib];
        if (lc.pins[f.pin].dir == 1) {
            int n = cell.pinNet[f.pin];
            if (n >= 0 && D.nets[n].kind != NK_GATE && D.nets[n].kind != NK_CLOCK) {
                W v = val[n];
                v.one = (v.one & G) | (f.value ? FB : 0);
                v.zero = (v.zero & G) | (f.value ? 0 : FB);
                if (v != val[n]) setVal(n, v), changed.push_back(n);
            }
        }
        propagate(changed);
    }
    void assign(int n, int v) {
        W w;
        w.one = v ? BOTH : 0;
        w.zero = v ? 0 : BOTH;
        if (fault >= 0) {
            const Fault &f = faults[fault];
            if (D.libs[D.cells[f.cell].lib].pins[f.pin].dir == 1 && D.cells[f.cell].pinNet[f.pin] == n) {
                w.one = (w.one & G) | (f.value ? FB : 0);
                w.zero = (w.zero & G) | (f.value ? 0 : FB);
            }
        }
        setVal(n, w);
        trail.push_back({-1 - n, W{}});
        assigned[n] = 1;
        assignedList.push_back(n);
        vector<int> ch = {n};
        propagate(ch);
    }
    void undoTo(size_t mark) {
        while (trail.size() > mark) {
            auto [n, w] = trail.back();
            trail.pop_back();
            if (n < 0) {
                assigned[-1 - n] = 0;
                assignedList.pop_back();
            } else
                val[n] = w;
        }
    }
    // Finds an unassigned controllable net that can change net n (whose good value is X), preferring
    // the inputs of the cheapest assignment that gives value v. Depth-first over X nets, each net
    // visited once a call.
    bool backtrace(int n, int v, int &pi, int &pv) {
        if (visit[n] == visitNow) return false;
        visit[n] = visitNow;
        if (++work > 200000) {
            incomplete = true;
            return false;
        }
        if ((*controllable)[n]) {
            if (assigned[n]) return false;
            pi = n;
            pv = v;
            return true;
        }
        const Net &net = D.nets[n];
        if (net.kind != NK_GATE) return false;
        const Gate &g = D.gates[net.gate];
        if (g.kind == GK_CAP) return false;
        int k = g.in.size();
        int xs[16], nx = 0;
        for (int j = 0; j < k; j++)
            if (g.in[j] >= 0 && gv(val[g.in[j]]) == 2) xs[nx++] = j;
        if (nx == 0) return false;
        // preferred values: the cheapest assignment of the X inputs over {0, 1, X} giving v
        int want[16];
        for (int a = 0; a < nx; a++) want[a] = -1;
        if (nx <= 6) {
            W in[16];
            for (int j = 0; j < k; j++) {
                in[j] = g.in[j] >= 0 ? val[g.in[j]] : WX;
                in[j].one &= 1;
                in[j].zero &= 1;
            }
            int combos = 1;
            for (int a = 0; a < nx; a++) combos *= 3;
            long best = INF;
            for (int m = 0; m < combos; m++) {
                int mm = m;
                long cost = 0;
                int choice[16];
                for (int a = 0; a < nx; a++) {
                    int c = mm % 3;
                    mm /= 3;
                    choice[a] = c;
                    int j = xs[a];
                    in[j] = c == 0 ? W{0, 1} : c == 1 ? W{1, 0} : WX;
                    if (c < 2) cost += (c ? (*cc)[g.in[j]].second : (*cc)[g.in[j]].first) + pen(g.in[j], c);
                }
                W r = g.kind == GK_SYNC ? syncEval(g, in, syncValue[g.cell]) : evalExpr(*g.expr, in);
                int rv = (r.one & 1) ? 1 : (r.zero & 1) ? 0 : 2;
                if (rv == v && cost < best) {
                    best = cost;
                    for (int a = 0; a < nx; a++) want[a] = choice[a] < 2 ? choice[a] : -1;
                }
            }
        }
        // inputs of the preferred assignment first, cheapest first; then every other X input
        vector<pair<long, int>> order;
        for (int a = 0; a < nx; a++) {
            long c = want[a] >= 0 ? (want[a] ? (*cc)[g.in[xs[a]]].second : (*cc)[g.in[xs[a]]].first) + pen(g.in[xs[a]], want[a]) : INF + 1;
            order.push_back({c, a});
        }
        sort(order.begin(), order.end());
        for (auto [c, a] : order) {
            int target = want[a] >= 0 ? want[a] : ((*cc)[g.in[xs[a]]].first + pen(g.in[xs[a]], 0) <= (*cc)[g.in[xs[a]]].second + pen(g.in[xs[a]], 1) ? 0 : 1);
            if (backtrace(g.in[xs[a]], target, pi, pv)) return true;
        }
        return false;
    }
};

// Controllability costs (SCOAP-like) of a frame: sources of a controllable kind cost 1, X sources
// and constants of the other value are unreachable. Gates enumerate their inputs over {0, 1, X}.
static void computeCC(const Frame &fr, bool xControllable, vector<pair<int, int>> &cc) {
    cc.assign(D.nets.size(), {INF, INF});
    for (int n = 0; n < (int)D.nets.size(); n++) {
        const Net &net = D.nets[n];
        if (net.kind == NK_CONST0) cc[n] = {0, INF};
        else if (net.kind == NK_CONST1) cc[n] = {INF, 0};
        else if (net.kind == NK_STATE) cc[n] = {1, 1};
        else if (net.kind == NK_XSRC && xControllable) cc[n] = {1, 1};
    }
    for (int p = 0; p < (int)D.ports.size(); p++) {
        if (D.ports[p].dir != 0) continue;
        int v = fr.portValue[p], n = D.ports[p].net;
        if (v == 0) cc[n] = {0, INF};
        else if (v == 1) cc[n] = {INF, 0};
        else if (v == 3) cc[n] = {1, 1};
        else cc[n] = {INF, INF};
    }
    // a held input (a reset) reaches far: the search takes it only where a flop will not do, so that
    // cubes stay mergeable
    for (int p : M.heldPorts)
        if (fr.portValue[p] == 3) cc[D.ports[p].net] = {400, 400};
    for (int g : D.order) {
        const Gate &G = D.gates[g];
        int k = G.in.size();
        if (G.kind == GK_CAP) continue;
        long best[2] = {INF, INF};
        int combos = 1;
        for (int j = 0; j < k; j++) combos *= 3;
        for (int m = 0; m < combos; m++) {
            W in[16];
            long cost = 1;
            int mm = m;
            bool ok = true;
            for (int j = 0; j < k; j++) {
                int c = mm % 3;
                mm /= 3;
                in[j] = c == 0 ? W0 : c == 1 ? W1 : WX;
                if (c < 2) {
                    long x = c ? cc[G.in[j]].second : cc[G.in[j]].first;
                    if (x >= INF) ok = false;
                    cost += x;
                }
            }
            if (!ok) continue;
            W r = G.kind == GK_SYNC ? syncEval(G, in, syncValue[G.cell]) : evalExpr(*G.expr, in);
            int v = r == W1 ? 1 : r == W0 ? 0 : -1;
            if (v >= 0 && cost < best[v]) best[v] = cost;
        }
        cc[G.out] = {(int)min(best[0], (long)INF), (int)min(best[1], (long)INF)};
    }
}

static vector<pair<int, int>> CC_normal, CC_free, CC_const;
static vector<int> OBS_dist[3];  // per domain 0, 1 and "all"

static void computeObs(int domain, vector<int> &dist) {
    dist.assign(D.nets.size(), INF);
    for (int k = D.order.size() - 1; k >= 0; k--) {
        const Gate &G = D.gates[D.order[k]];
        int d;
        if (G.kind == GK_CAP) d = (domain < 0 || G.domain == domain) ? 0 : INF;
        else d = dist[G.out];
        if (domain < 0 && D.nets[G.out].observedExtra) d = 0;
        if (d >= INF) continue;
        for (int n : G.in)
            if (n >= 0) dist[n] = min(dist[n], d + 1);
    }
    if (domain < 0)
        for (int n = 0; n < (int)D.nets.size(); n++)
            if (D.nets[n].observedExtra) dist[n] = 0;
}

// The search from the current state (earlier assignments are kept and never undone).
// Returns 1 detected, 0 untestable, -1 aborted.
static int podemRun(Podem &P, long limit, bool checkOnly = false) {
    const Fault &f = faults[P.fault];
    const Cell &cell = D.cells[f.cell];
    const LibCell &lc = D.libs[cell.lib];
    bool isInput = lc.pins[f.pin].dir == 0;
    int siteNet = cell.pinNet[f.pin];
    const vector<int> &od = *P.obsDist;
    struct Decision {
        int net, value;
        bool flipped;
        size_t mark;
    };
    vector<Decision> stack;
    long backtracks = 0;
    P.incomplete = false;

    vector<int> work;
    vector<int> seenList;
    // an X path: a chain of nets that are X in the good or the faulty machine from n to an observed
    // point; without one a D at n can never be seen. A search that runs long assumes a path.
    vector<int> xstack;
    auto xPath = [&](int n0) -> bool {
        P.xNow++;
        xstack.clear();
        xstack.push_back(n0);
        P.xVisit[n0] = P.xNow;
        long budget = 4000;
        while (!xstack.empty()) {
            int n = xstack.back();
            xstack.pop_back();
            if (P.domain < 0 && D.nets[n].observedExtra) return true;
            for (int g : D.nets[n].fanout) {
                const Gate &G = D.gates[g];
                if (G.kind == GK_CAP) {
                    if (P.domain < 0 || G.domain == P.domain) return true;
                    continue;
                }
                int m = G.out;
                if (P.xVisit[m] == P.xNow) continue;
                const W &w = P.val[m];
                if (P.gv(w) < 2 && P.fv(w) < 2) continue;
                if (od[m] >= INF) continue;
                if (--budget < 0) return true;
                P.xVisit[m] = P.xNow;
                xstack.push_back(m);
            }
        }
        return false;
    };
    auto analyse = [&](bool &detected, vector<pair<int, int>> &frontier) {
        detected = false;
        frontier.clear();
        P.visitNow++;
        work.clear();
        auto pushNet = [&](int n) {
            if (P.visit[n] == P.visitNow) return;
            P.visit[n] = P.visitNow;
            work.push_back(n);
            if (P.domain < 0 && D.nets[n].observedExtra) detected = true;
        };
        auto considerGate = [&](int g) {
            const Gate &G = D.gates[g];
            const W &o = P.val[G.out];
            if (G.kind == GK_CAP && !(P.domain < 0 || G.domain == P.domain)) return;
            if (P.isD(o)) {
                if (G.kind == GK_CAP) detected = true;
                else pushNet(G.out);
                return;
            }
            if (P.gv(o) == 2 || P.fv(o) == 2) {
                int d = G.kind == GK_CAP ? 0 : od[G.out];
                if (d < INF && (G.kind == GK_CAP || xPath(G.out))) frontier.push_back({d, g});
            }
        };
        if (isInput) {
            for (int g : cell.gates) considerGate(g);
        } else if (siteNet >= 0 && P.isD(P.val[siteNet]))
            pushNet(siteNet);
        for (auto &o : f.syncOverride) {
            int n = D.gates[o.first].out;
            if (P.isD(P.val[n])) pushNet(n);
        }
        while (!work.empty() && !detected) {
            int n = work.back();
            work.pop_back();
            for (int g : D.nets[n].fanout) considerGate(g);
        }
    };

    // 1: objective found, 0: conflict, 2: detected
    auto objective = [&](int &pi, int &pv) -> int {
        if (siteNet < 0) return 0;
        int sv = P.gv(P.val[siteNet]);
        if (sv == f.value) return 0;
        P.work = 0;
        if (sv == 2) {
            P.visitNow++;
            return P.backtrace(siteNet, 1 - f.value, pi, pv) ? 1 : 0;
        }
        bool detected;
        vector<pair<int, int>> frontier;
        analyse(detected, frontier);
        if (detected) return 2;
        if (frontier.empty()) return 0;
        sort(frontier.begin(), frontier.end());
        int tried = 0;
        for (auto [d, g] : frontier) {
            if (++tried > 400) {
                P.incomplete = true;
                break;
            }
            const Gate &G = D.gates[g];
            int k = G.in.size();
            int xs[16], nx = 0;
            bool half = false;
            for (int j = 0; j < k; j++)
                if (G.in[j] >= 0) {
                    const W &w = P.val[G.in[j]];
                    int a = P.gv(w), b = P.fv(w);
                    if (a == 2 && b == 2) xs[nx++] = j;
                    else if (a == 2 || b == 2) half = true;
                }
            if (nx == 0) {
                // only inputs that carry the fault's own X remain: they change with other decisions
                if (half) {
                    // no objective here; the gate may still become D through its other inputs' cones
                    P.incomplete = true;
                }
                continue;
            }
            if (nx > 8) {
                P.incomplete = true;
                continue;
            }
            vector<pair<long, int>> options;
            W save[16];
            for (int a = 0; a < nx; a++) save[a] = P.val[G.in[xs[a]]];
            for (int m = 0; m < (1 << nx); m++) {
                for (int a = 0; a < nx; a++) P.val[G.in[xs[a]]] = ((m >> a) & 1) ? W{3, 0} : W{0, 3};
                W r = P.evalFaulty(G);
                bool ok = P.isD(r);
                if (!ok) continue;
                long cost = 0;
                for (int a = 0; a < nx; a++) {
                    int b = (m >> a) & 1;
                    cost += (b ? (*P.cc)[G.in[xs[a]]].second : (*P.cc)[G.in[xs[a]]].first) + P.pen(G.in[xs[a]], b);
                }
                options.push_back({min(cost, (long)INF), m});
            }
            for (int a = 0; a < nx; a++) P.val[G.in[xs[a]]] = save[a];
            if (options.empty()) {
                if (half) P.incomplete = true;
                continue;
            }
            sort(options.begin(), options.end());
            P.visitNow++;
            for (auto [cost, m] : options)
                for (int a = 0; a < nx; a++)
                    if (P.backtrace(G.in[xs[a]], (m >> a) & 1, pi, pv)) return 1;
        }
        return 0;
    };

    for (;;) {
        int pi = -1, pv = 0;
        int r = objective(pi, pv);
        if (r == 2) return 1;
        if (checkOnly) return 0;
        if (r == 1) {
            stack.push_back({pi, pv, false, P.trail.size()});
            P.assign(pi, pv);
            continue;
        }
        for (;;) {
            if (stack.empty()) return P.incomplete ? -1 : 0;
            Decision &d = stack.back();
            P.undoTo(d.mark);
            if (!d.flipped) {
                d.flipped = true;
                d.value = 1 - d.value;
                if (++backtracks > limit) {
                    P.undoTo(stack.front().mark);
                    return -1;
                }
                P.assign(d.net, d.value);
                break;
            }
            stack.pop_back();
        }
    }
}

// Drops from a test cube every bit without which the fault is still detected (three-state
// simulation, so any value of a dropped bit keeps the detection). Smaller cubes merge better.
static long relaxBefore = 0, relaxAfter = 0;
static void relax(Podem &P, int fi, vector<pair<int, int>> &cube) {
    P.undoTo(0);
    P.fault = -1;
    P.injectFault(fi);
    size_t m0 = P.trail.size();
    vector<char> keep(cube.size(), 1);
    for (int i = (int)cube.size() - 1; i >= 0; i--) {
        P.undoTo(m0);
        for (size_t j = 0; j < cube.size(); j++)
            if (keep[j] && (int)j != i) P.assign(cube[j].first, cube[j].second);
        if (podemRun(P, 0, true) == 1) keep[i] = 0;
    }
    vector<pair<int, int>> kept;
    for (size_t j = 0; j < cube.size(); j++)
        if (keep[j]) kept.push_back(cube[j]);
    __atomic_add_fetch(&relaxBefore, (long)cube.size(), __ATOMIC_RELAXED);
    __atomic_add_fetch(&relaxAfter, (long)kept.size(), __ATOMIC_RELAXED);
    cube.swap(kept);
    P.undoTo(0);
    P.fault = -1;
}

// ------------------------------------------------------------------------------------------------
// REGIONS

static vector<string> regionNames;
static vector<string> portGroupOfPort;

// per fault: the cell's region; a flop or clock gate at the top takes the region of the pin's net
static vector<u64> R_src, R_snk;
static int R_nm = 0;
static vector<int> R_shadowOfBit, R_portOfBit;
static int R_band = -1;

static int faultRegion(int fi) {
    const Fault &f = faults[fi];
    const Cell &cell = D.cells[f.cell];
    const LibCell &lc = D.libs[cell.lib];
    if (cell.tile >= 0 || lc.kind == 0 || cell.region != R_band) return cell.region;
    int n = cell.pinNet[f.pin];
    if (n < 0) return cell.region;
    u64 s = lc.pins[f.pin].dir == 0 ? R_src[n] : R_snk[n];
    u64 macro = (s >> 1) & (R_nm >= 63 ? ~0ULL : ((1ULL << R_nm) - 1));
    if (lc.pins[f.pin].dir == 0 && macro) return R_shadowOfBit[__builtin_ctzll(macro)];
    u64 macroMask = (R_nm >= 63 ? ~0ULL : ((1ULL << R_nm) - 1)) << 1;
    if (lc.pins[f.pin].dir == 1 && s && !(s & ~macroMask)) return R_shadowOfBit[__builtin_ctzll(macro)];
    u64 ports = s >> (1 + R_nm);
    if (ports) {
        // an input pin counts in a port's cone only when the port alone drives it
        if (lc.pins[f.pin].dir == 0 && (s & ((1ULL << (1 + R_nm)) - 1))) return cell.region;
        return R_portOfBit[__builtin_ctzll(ports)];
    }
    return cell.region;
}

static void assignRegions() {
    int nc = D.cells.size();
    // regions: tiles, band, shadow per macro, ports per group
    for (auto &t : D.tileNames) regionNames.push_back(t);
    int band = regionNames.size();
    regionNames.push_back("band");
    vector<int> macros;
    for (int c = 0; c < nc; c++)
        if (D.libs[D.cells[c].lib].kind == 4) macros.push_back(c);
    map<int, int> shadowRegion, portRegion;
    for (int m : macros) {
        shadowRegion[m] = regionNames.size();
        regionNames.push_back("shadow:" + D.cells[m].name);
    }
    for (size_t g = 0; g < O.groups.size(); g++) {
        portRegion[g] = regionNames.size();
        regionNames.push_back("ports:" + O.groups[g].first);
    }
    // source and sink masks at the top (tiles' cells keep their tile region)
    // bits: 0 state or held or controllable, 1.. macros (up to 62), groups after
    int nm = macros.size(), ng = O.groups.size();
    if (1 + nm + ng > 64) die("too many macros and port groups for the region masks");
    vector<u64> src(D.nets.size(), 0), snk(D.nets.size(), 0);
    map<int, int> macroBit;
    for (int k = 0; k < nm; k++) macroBit[macros[k]] = 1 + k;
    auto groupOfPort = [&](const string &bit) -> int {
        string base = bit.substr(0, bit.find('['));
        for (size_t g = 0; g < O.groups.size(); g++)
            for (auto &n : O.groups[g].second)
                if (n == base) return g;
        return -1;
    };
    for (int n = 0; n < (int)D.nets.size(); n++) {
        const Net &net = D.nets[n];
        if (net.kind == NK_STATE || net.kind == NK_CONST0 || net.kind == NK_CONST1) src[n] = 1;
        if (net.kind == NK_XSRC && net.cellDriver >= 0 && macroBit.count(net.cellDriver))
            src[n] = 1ULL << macroBit[net.cellDriver];
        else if (net.kind == NK_XSRC) src[n] = 1;
    }
    for (auto &pt : D.ports) {
        int g = groupOfPort(pt.name);
        if (pt.dir == 0) src[pt.net] = g >= 0 ? 1ULL << (1 + nm + g) : 1;
        else snk[pt.net] |= g >= 0 ? 1ULL << (1 + nm + g) : 1;
    }
    for (int g : D.order) {
        const Gate &G = D.gates[g];
        if (G.kind == GK_CAP || G.kind == GK_SYNC) {
            if (G.kind == GK_SYNC) src[G.out] = 1;
            continue;
        }
        u64 s = 0;
        for (int n : G.in) s |= src[n];
        src[G.out] |= s;
    }
    for (int c : macros)
        for (int n : D.cells[c].macroIn) snk[n] |= 1ULL << macroBit[c];
    for (int k = D.order.size() - 1; k >= 0; k--) {
        const Gate &G = D.gates[D.order[k]];
        u64 s = G.kind == GK_CAP || G.kind == GK_ICGEN || G.kind == GK_ENAND ? 1 : snk[G.out];
        if (G.kind == GK_SYNC) s = 1;
        for (int n : G.in) snk[n] |= s;
    }
    // flops' D/SE/SI nets are observed by the state
    for (int c : M.stateCells) {
        const LibCell &lc = D.libs[D.cells[c].lib];
        for (int p : {lc.pD, lc.pSE, lc.pSI})
            if (D.cells[c].pinNet[p] >= 0) snk[D.cells[c].pinNet[p]] |= 1;
    }
    for (int c = 0; c < nc; c++) {
        Cell &cell = D.cells[c];
        const LibCell &lc = D.libs[cell.lib];
        if (cell.tile >= 0) {
            cell.region = cell.tile;
            continue;
        }
        cell.region = band;
        if (lc.kind == 1) {
            // a register that takes its data from a memory's or a functional port's cone counts there
            // with all its pins
            int n = cell.pinNet[lc.pD];
            if (n < 0) continue;
            u64 macro = (src[n] >> 1) & ((nm >= 63 ? ~0ULL : (1ULL << nm) - 1));
            u64 ports = src[n] >> (1 + nm);
            if (macro) cell.region = shadowRegion[macros[__builtin_ctzll(macro)]];
            else if (ports) cell.region = portRegion[__builtin_ctzll(ports)];
            continue;
        }
        if (lc.kind != 0) continue;  // clock gates and macros stay in the band
        // shadow: every input driven only by one macro, or every output observed only by one macro

        u64 ins = 0;
        for (int i : lc.inputs) {
            int n = cell.pinNet[i];
            if (n < 0 || D.nets[n].kind == NK_CONST0 || D.nets[n].kind == NK_CONST1) continue;
            ins |= src[n];
        }
        u64 insMacro = (ins >> 1) & ((nm >= 63 ? ~0ULL : (1ULL << nm) - 1));
        if (insMacro) {
            cell.region = shadowRegion[macros[__builtin_ctzll(insMacro)]];
            continue;
        }
        u64 outs = 0;
        for (int o : lc.outputs)
            if (cell.pinNet[o] >= 0) outs |= snk[cell.pinNet[o]];
        // observed only by macros (one or several, such as shared write data): the first one's shadow
        u64 macroMask = ((nm >= 63 ? ~0ULL : (1ULL << nm) - 1)) << 1;
        if (outs && !(outs & ~macroMask)) {
            cell.region = shadowRegion[macros[__builtin_ctzll(outs) - 1]];
            continue;
        }
        // ports: any input in an input port's cone or any output in an output port's cone
        u64 pm = 0;
        for (int i : lc.inputs)
            if (cell.pinNet[i] >= 0) pm |= src[cell.pinNet[i]] >> (1 + nm);
        for (int o : lc.outputs)
            if (cell.pinNet[o] >= 0) pm |= snk[cell.pinNet[o]] >> (1 + nm);
        if (pm) cell.region = portRegion[__builtin_ctzll(pm)];
    }
    R_src = src;
    R_snk = snk;
    R_nm = nm;
    R_band = band;
    for (int k = 0; k < nm; k++) R_shadowOfBit.push_back(shadowRegion[macros[k]]);
    for (int g = 0; g < ng; g++) R_portOfBit.push_back(portRegion[g]);
}

// ------------------------------------------------------------------------------------------------
// OUTPUT HELPERS

static string pinName(int fi) {
    const Fault &f = faults[fi];
    return D.cells[f.cell].name + "/" + D.libs[D.cells[f.cell].lib].pins[f.pin].name;
}

static FILE *openOut(const string &name) {
    string path = O.out + "/" + name;
    FILE *f = fopen(path.c_str(), "w");
    if (!f) die("cannot write " + path);
    return f;
}

// ------------------------------------------------------------------------------------------------
// MAIN FLOW

static vector<Pattern> patterns;  // capture patterns (STIL patterns 1..N)

static Pattern randomPattern(Rng &rng) {
    Pattern p;
    int ns = M.stateCells.size();
    p.state.assign((ns + 63) / 64, 0);
    for (auto &w : p.state) w = rng.next();
    p.held.assign(M.heldPorts.size(), 1);
    for (auto &h : p.held)
        if (rng.below(32) == 0) h = 0;
    p.clock = D.clockNames.size() > 1 && rng.below(8) == 0 ? 1 : 0;
    return p;
}

static void simulateBatch(const vector<Pattern> &batch, vector<W> &good, u64 *obsMask, u64 &valid) {
    setSources(good, batch, F_normal);
    simulate(good);
    int np = batch.size();
    valid = np == 64 ? ~0ULL : ((1ULL << np) - 1);
    for (int d = 0; d < 8; d++) obsMask[d] = 0;
    for (int i = 0; i < np; i++) obsMask[batch[i].clock] |= 1ULL << i;
}

// Fault-simulates the batch against every fault still open; returns per-fault detection masks.
static void faultSimBatch(const vector<W> &good, const u64 *obsMask, u64 valid, const vector<int> &targets,
                          vector<u64> &masks) {
    masks.assign(targets.size(), 0);
    int T = O.threads;
    vector<thread> pool;
    atomic<size_t> nextChunk{0};
    const size_t chunk = 256;
    for (int t = 0; t < T; t++)
        pool.emplace_back([&]() {
            FaultSimWork w;
            for (;;) {
                size_t start = nextChunk.fetch_add(chunk);
                if (start >= targets.size()) break;
                size_t end = min(targets.size(), start + chunk);
                for (size_t k = start; k < end; k++) masks[k] = faultSimulate(targets[k], good, obsMask, 0, valid, w);
            }
        });
    for (auto &th : pool) th.join();
}

static long countOpen(const vector<int> &open) { return open.size(); }

int main(int argc, char **argv) {
    // ARGUMENTS
    for (int i = 1; i < argc; i++) {
        string a = argv[i];
        auto val = [&]() -> string {
            if (i + 1 >= argc) die("option " + a + " needs a value");
            return argv[++i];
        };
        auto list = [](const string &s) {
            vector<string> r;
            size_t st = 0;
            while (st <= s.size()) {
                size_t e = s.find(',', st);
                if (e == string::npos) e = s.size();
                if (e > st) r.push_back(s.substr(st, e - st));
                st = e + 1;
            }
            return r;
        };
        auto pairs = [&](const string &s) {
            vector<pair<string, int>> r;
            for (auto &x : list(s)) {
                size_t e = x.find('=');
                if (e == string::npos) die("expected NAME=VALUE in " + s);
                r.push_back({x.substr(0, e), stoi(x.substr(e + 1))});
            }
            return r;
        };
        if (a == "--netlist") O.netlists.push_back(val());
        else if (a == "--lib") O.libs.push_back(val());
        else if (a == "--top") O.top = val();
        else if (a == "--tile-module") O.tileModule = val();
        else if (a == "--out") O.out = val();
        else if (a == "--name") O.name = val();
        else if (a == "--threads") O.threads = stoi(val());
        else if (a == "--seed") O.seed = stoull(val());
        else if (a == "--max-patterns") O.maxPatterns = stoi(val());
        else if (a == "--random-max") O.randomMax = stoi(val());
        else if (a == "--backtracks") O.backtracks = stoi(val());
        else if (a == "--secondary") O.secondaryTries = stoi(val());
        else if (a == "--inject") O.injectCount = stoi(val());
        else if (a == "--inject-chain") O.injectChain = stoi(val());
        else if (a == "--clocks") O.clocks = list(val());
        else if (a == "--held") O.held = list(val());
        else if (a == "--capture-const") O.captureConst = pairs(val());
        else if (a == "--shift-const") O.shiftConst = pairs(val());
        else if (a == "--used-spares") O.usedSpares = val();
        else if (a == "--no-classify") O.classify = false;
        else if (a == "--twin-secondaries") O.twinSecondaries = true;
        else if (a == "--passes") O.passes = stoi(val());
        else if (a == "--group") {
            string s = val();
            size_t e = s.find('=');
            if (e == string::npos) die("--group NAME=port,port");
            O.groups.push_back({s.substr(0, e), list(s.substr(e + 1))});
        } else
            die("unknown option " + a);
    }
    if (O.netlists.empty() || O.libs.empty() || O.top.empty() || O.out.empty()) die("needs --netlist, --lib, --top and --out");
    if (O.threads < 1) die("--threads must be positive");
    if (O.name.empty()) O.name = O.top;

    // LIBERTY
    map<string, LibCell> libcells;
    for (auto &l : O.libs) readLiberty(l, libcells);
    compilingLibrary = true;
    for (auto &[name, c] : libcells) {
        try {
            compileCell(c);
        } catch (const runtime_error &e) {
            c.unsupported = e.what();
        }
        D.libIndex[name] = D.libs.size();
        D.libs.push_back(c);
    }
    compilingLibrary = false;
    // the compiled expressions must not move: D.libs is complete now

    // NETLIST
    map<string, Module> modules;
    for (auto &n : O.netlists) readVerilog(n, modules);
    auto topIt = modules.find(O.top);
    if (topIt == modules.end()) die("no module " + O.top);
    D.netConst0 = D.net("<0>");
    D.netConst1 = D.net("<1>");
    D.clockNames = O.clocks;
    const Module &top = topIt->second;
    for (auto &pd : top.ports) {
        vector<string> bits;
        if (pd.msb >= 0) {
            int step = pd.msb >= pd.lsb ? -1 : 1;
            for (int k = pd.msb;; k += step) {
                bits.push_back(pd.name + "[" + to_string(k) + "]");
                if (k == pd.lsb) break;
            }
            reverse(bits.begin(), bits.end());  // ascending bit order
        } else
            bits.push_back(pd.name);
        for (auto &b : bits) {
            Port p;
            p.name = b;
            p.dir = pd.dir;
            p.net = D.net(b);
            if (find(O.clocks.begin(), O.clocks.end(), pd.name) != O.clocks.end()) p.role = 1;
            else if (find(O.held.begin(), O.held.end(), pd.name) != O.held.end()) p.role = 2;
            else if (pd.name == O.scanIn) p.role = 4;
            else if (pd.name == O.scanOut) p.role = 5;
            else {
                bool isConst = false;
                for (auto &[n, v] : O.captureConst)
                    if (n == pd.name) isConst = true;
                p.role = isConst ? 3 : 0;
            }
            D.ports.push_back(p);
        }
    }
    map<string, string> noMap;
    flatten(modules, top, "", -1, noMap);
    for (auto &c : D.clockNames)
        if (portByName(c) < 0) die("no clock port " + c);

    buildModel();
    traceChains();
    traceScanEnable();

    // FRAMES
    F_normal.portValue.assign(D.ports.size(), 2);
    F_free.portValue.assign(D.ports.size(), 3);
    F_const.portValue.assign(D.ports.size(), 3);
    for (int p = 0; p < (int)D.ports.size(); p++) {
        const Port &pt = D.ports[p];
        if (pt.dir != 0) continue;
        if (pt.role == 1) F_normal.portValue[p] = F_free.portValue[p] = F_const.portValue[p] = 0;
        if (pt.role == 2) F_normal.portValue[p] = 3;
        if (pt.role == 3)
            for (auto &[n, v] : O.captureConst)
                if (n == pt.name) F_normal.portValue[p] = F_const.portValue[p] = v;
    }

    // SETTLED FLOPS
    {
        auto tables = settleTables(-1);
        for (size_t s = 0; s < M.syncCells.size(); s++) syncValue[M.syncCells[s]] = tables[s];
    }

    buildFaults();
    assignRegions();

    // fault cone of the settled flops: faults whose site reaches a settled flop's inputs
    {
        vector<char> inCone(D.nets.size(), 0);
        vector<int> work;
        for (int c : M.syncCells)
            for (int n : D.cells[c].pinNet)
                if (n >= 0 && !inCone[n]) inCone[n] = 1, work.push_back(n);
        vector<char> cellInCone(D.cells.size(), 0);
        for (int c : M.syncCells) cellInCone[c] = 1;
        while (!work.empty()) {
            int n = work.back();
            work.pop_back();
            int d = D.nets[n].cellDriver;
            if (d < 0) continue;
            const LibCell &lc = D.libs[D.cells[d].lib];
            if (lc.kind != 0) continue;
            cellInCone[d] = 1;
            for (int i : lc.inputs) {
                int m = D.cells[d].pinNet[i];
                if (m >= 0 && !inCone[m]) inCone[m] = 1, work.push_back(m);
            }
        }
        int overrides = 0;
        for (int fi : reps) {
            Fault &f = faults[fi];
            if (!cellInCone[f.cell]) continue;
            auto tables = settleTables(fi);
            for (size_t s = 0; s < M.syncCells.size(); s++)
                if (tables[s] != syncValue[M.syncCells[s]]) {
                    int c = M.syncCells[s];
                    int q = D.cells[c].pinNet[D.libs[D.cells[c].lib].pQ];
                    if (q < 0) continue;
                    f.syncOverride.push_back({D.nets[q].gate, tables[s]});
                    overrides++;
                }
        }
        fprintf(stderr, "atpg: settled flops %zu, faults in their cone with changed tables %d\n", M.syncCells.size(), overrides);
    }

    // STRUCTURAL CLASSES
    vector<char> dcRule(faults.size(), 0);
    auto pinFlat = [&](int fi) { return M.pinBase[faults[fi].cell] + faults[fi].pin; };
    vector<int> open;
    for (int fi : reps) {
        Fault &f = faults[fi];
        const Cell &cell = D.cells[f.cell];
        const LibCell &lc = D.libs[cell.lib];
        int n = cell.pinNet[f.pin];
        bool out = lc.pins[f.pin].dir == 1;
        // unused: unconnected pin, or a cell none of whose outputs is loaded, or an unclocked flop
        bool anyLoaded = false;
        for (int o : lc.outputs) {
            int on = cell.pinNet[o];
            if (on >= 0 && (!D.nets[on].loads.empty() || D.nets[on].observedExtra || D.nets[on].portBit >= 0)) anyLoaded = true;
        }
        for (auto &pt : D.ports)
            for (int o : lc.outputs)
                if (pt.net == cell.pinNet[o]) anyLoaded = true;
        if (n < 0 || !anyLoaded || (lc.kind == 1 && M.flopDomain[f.cell] == -2)) {
            f.cls = FC_UU;
            continue;
        }
        if (out && (lc.kind == 0) && lc.inputs.empty()) {
            // tie cell output
            W in[16];
            W r = evalExpr(lc.outExpr[0], in);
            if ((r == W1 && f.value == 1) || (r == W0 && f.value == 0)) {
                f.cls = FC_TI;
                continue;
            }
        }
        if (!out && (n == D.netConst0 || n == D.netConst1)) {
            if ((n == D.netConst1) == (f.value == 1)) {
                f.cls = FC_TI;
                continue;
            }
        }
        if (!out && D.nets[n].cellDriver >= 0) {
            const LibCell &dl = D.libs[D.cells[D.nets[n].cellDriver].lib];
            if (dl.kind == 0 && dl.inputs.empty()) {
                W in[16];
                W r = evalExpr(dl.outExpr[0], in);
                if ((r == W1 && f.value == 1) || (r == W0 && f.value == 0)) {
                    f.cls = FC_TI;
                    continue;
                }
            }
        }
        if (localRedundant[fi]) {
            f.cls = FC_RE;
            continue;
        }
        // chain test: scan path, clock paths, scan enable at the flops stuck at its capture value
        int pf = pinFlat(fi);
        // the flops off the chains settle during the load; their clock pins' faults are simulated
        bool settledClock = lc.kind == 2 && f.pin == lc.pCLK;
        if (M.scanPathPin[pf] || (M.clockPathPin[pf] && !settledClock)) {
            f.cls = FC_DC;
            continue;
        }
        if (lc.kind == 3 && (f.pin == lc.pCLK || f.pin == lc.pGCLK)) {
            f.cls = FC_DC;
            continue;
        }
        if (M.scanEnPin[pf] >= 0 && ((f.value ^ M.scanEnPin[pf]) == 0)) {
            f.cls = FC_DC;
            continue;
        }
        open.push_back(fi);
    }
    // Faults that the chain test detects by rule are simulated with the capture patterns too: those
    // that a capture pattern detects are counted there, the rest as the chain test's.
    for (int fi : reps)
        if (faults[fi].cls == FC_DC) {
            dcRule[fi] = 1;
            faults[fi].cls = FC_NONE;
            open.push_back(fi);
        }
    sort(open.begin(), open.end());
    {
    }
    fprintf(stderr, "atpg: %zu cells, %zu nets, %zu gates, levels %d, scan flops %zu, chains %zu\n", D.cells.size(),
            D.nets.size(), D.gates.size(), D.maxLevel, M.stateCells.size(), M.chains.size());
    fprintf(stderr, "atpg: faults %zu, collapsed %zu, open after structural classes %zu\n", faults.size(), reps.size(),
            open.size());

    stateIndexOfCell.assign(D.cells.size(), -1);
    for (int s = 0; s < (int)M.stateCells.size(); s++) stateIndexOfCell[M.stateCells[s]] = s;

    // RANDOM PATTERNS
    Rng rng(O.seed * 0x1234567ULL + 1);
    vector<W> good(D.nets.size());
    vector<u64> masks;
    int randomKept = 0;
    while ((int)patterns.size() < O.randomMax && !open.empty()) {
        vector<Pattern> batch;
        for (int i = 0; i < 64; i++) batch.push_back(randomPattern(rng));
        u64 obs[8], valid;
        simulateBatch(batch, good, obs, valid);
        faultSimBatch(good, obs, valid, open, masks);
        // keep patterns in order that detect enough faults not detected by earlier kept ones
        vector<int> gain(64, 0);
        vector<int> first(open.size(), -1);
        for (size_t k = 0; k < open.size(); k++)
            if (masks[k]) first[k] = __builtin_ctzll(masks[k]);
        // greedy in pattern order
        u64 kept = 0;
        int threshold = max(8, (int)(reps.size() / 20000));
        vector<char> covered(open.size(), 0);
        for (int i = 0; i < 64; i++) {
            int g = 0;
            for (size_t k = 0; k < open.size(); k++)
                if (!covered[k] && ((masks[k] >> i) & 1)) g++;
            if (g >= threshold) {
                kept |= 1ULL << i;
                for (size_t k = 0; k < open.size(); k++)
                    if (!covered[k] && ((masks[k] >> i) & 1)) covered[k] = 1;
            }
        }
        if (!kept) break;
        vector<int> newIndex(64, -1);
        for (int i = 0; i < 64; i++)
            if ((kept >> i) & 1) {
                newIndex[i] = patterns.size();
                patterns.push_back(batch[i]);
            }
        vector<int> still;
        long det = 0;
        for (size_t k = 0; k < open.size(); k++) {
            u64 m = masks[k] & kept;
            if (m) {
                faults[open[k]].cls = FC_DT;
                faults[open[k]].pattern = newIndex[__builtin_ctzll(m)] + 1;
                det++;
            } else
                still.push_back(open[k]);
        }
        open.swap(still);
        randomKept += __builtin_popcountll(kept);
        fprintf(stderr, "atpg: random batch: kept %d, detected %ld, open %zu, patterns %zu\n", __builtin_popcountll(kept), det,
                open.size(), patterns.size());
        if (__builtin_popcountll(kept) < 24) break;
    }

    // DETERMINISTIC PATTERNS
    computeCC(F_normal, false, CC_normal);
    computeObs(0, OBS_dist[0]);
    if (D.clockNames.size() > 1) computeObs(1, OBS_dist[1]);
    computeObs(-1, OBS_dist[2]);
    vector<int8_t> ctlNormal(D.nets.size(), 0), ctlFree(D.nets.size(), 0), ctlConst(D.nets.size(), 0);
    for (int c : M.stateCells) {
        int q = D.cells[c].pinNet[D.libs[D.cells[c].lib].pQ];
        ctlNormal[q] = ctlFree[q] = ctlConst[q] = 1;
    }
    for (int p : M.heldPorts) ctlNormal[D.ports[p].net] = 1;
    for (int n = 0; n < (int)D.nets.size(); n++)
        if (D.nets[n].kind == NK_XSRC) ctlFree[n] = ctlConst[n] = 1;
    for (int p = 0; p < (int)D.ports.size(); p++) {
        if (D.ports[p].dir != 0) continue;
        if (F_free.portValue[p] == 3) ctlFree[D.ports[p].net] = 1;
        if (F_const.portValue[p] == 3) ctlConst[D.ports[p].net] = 1;
    }

    // which capture domains can observe a fault's site at all
    auto reachDomain = [&](int fi, int dom) {
        const Fault &f = faults[fi];
        const Cell &cell = D.cells[f.cell];
        const LibCell &lc = D.libs[cell.lib];
        if (lc.pins[f.pin].dir == 1) {
            int n = cell.pinNet[f.pin];
            if (n >= 0 && OBS_dist[dom][n] < INF) return true;
            for (auto &o : f.syncOverride)
                if (OBS_dist[dom][D.gates[o.first].out] < INF) return true;
            return false;
        }
        for (int g : cell.gates) {
            const Gate &G = D.gates[g];
            if (G.kind == GK_CAP && G.domain == dom) return true;
            if (G.kind != GK_CAP && OBS_dist[dom][G.out] < INF) return true;
        }
        for (auto &o : f.syncOverride)
            if (OBS_dist[dom][D.gates[o.first].out] < INF) return true;
        return false;
    };
    const int backtracksBase = O.backtracks;
    // the same fault (cell, pin, value) in every tile
    unordered_map<int, vector<int>> twinsOf;
    {
        unordered_map<string, vector<int>> byLocal;
        for (int fi : reps) {
            const Cell &c = D.cells[faults[fi].cell];
            if (c.tile < 0) continue;
            string key = c.name.substr(D.tileNames[c.tile].size() + 1) + "/" + to_string(faults[fi].pin) + "/" + to_string(faults[fi].value);
            byLocal[key].push_back(fi);
        }
        for (auto &[k, v] : byLocal)
            if (v.size() > 1)
                for (int a : v)
                    for (int b : v)
                        if (a != b) twinsOf[a].push_back(b);
    }
    vector<int8_t> triedNormal(faults.size(), 0);  // 1 untestable, 2 aborted, 3 cube made
    int T = O.threads;
    int roundNo = 0;
    int nd = D.clockNames.size();
    vector<unique_ptr<Podem>> podems;
    vector<int8_t> refValue(D.nets.size(), 2);
    {
        Rng rr(O.seed * 31337ULL + 5);
        vector<Pattern> one = {randomPattern(rr)};
        one[0].held.assign(M.heldPorts.size(), 1);
        u64 obs[8], valid;
        simulateBatch(one, good, obs, valid);
        for (int n = 0; n < (int)D.nets.size(); n++) refValue[n] = (good[n].one & 1) ? 1 : (good[n].zero & 1) ? 0 : 2;
    }
    for (int t = 0; t < T; t++) {
        podems.emplace_back(new Podem());
        podems.back()->setFrame(F_normal, ctlNormal, CC_normal);
        podems.back()->ref = &refValue;
    }
    // controllable bits of a pattern: the scan flops' states, then the held inputs
    int ns = M.stateCells.size(), nh = M.heldPorts.size();
    vector<int> bitOfNet(D.nets.size(), -1);
    for (int s = 0; s < ns; s++) {
        int c = M.stateCells[s];
        bitOfNet[D.cells[c].pinNet[D.libs[D.cells[c].lib].pQ]] = s;
    }
    for (int k = 0; k < nh; k++) bitOfNet[D.ports[M.heldPorts[k]].net] = ns + k;
    // the same scan flop in every tile: bit -> bits of its twins (tiles only)
    vector<int> twinBase(ns, -1);  // index into twinTable
    vector<vector<int>> twinTable;
    {
        map<string, vector<pair<int, int>>> byLocal;  // local name -> (tile, bit)
        for (int s = 0; s < ns; s++) {
            const Cell &c = D.cells[M.stateCells[s]];
            if (c.tile < 0) continue;
            string local = c.name.substr(D.tileNames[c.tile].size() + 1);
            byLocal[local].push_back({c.tile, s});
        }
        for (auto &[local, v] : byLocal) {
            if (v.size() < 2) continue;
            vector<int> bits;
            for (auto &x : v) bits.push_back(x.second);
            for (auto &x : v) twinBase[x.second] = twinTable.size();
            twinTable.push_back(bits);
        }
    }
    // primary targets: the first tile's faults, then the band, then the other tiles
    // Within each group the order is a seeded shuffle: cubes of faults far apart rarely conflict,
    // so that they merge into few patterns.
    vector<u64> shuffleKey(faults.size());
    {
        Rng sk(O.seed * 2654435761ULL + 99);
        for (auto &k : shuffleKey) k = sk.next();
    }
    auto targetOrder = [&](vector<int> &list) {
        sort(list.begin(), list.end(), [&](int x, int y) { return shuffleKey[x] < shuffleKey[y]; });
        stable_sort(list.begin(), list.end(), [&](int x, int y) {
            int tx = D.cells[faults[x].cell].tile, ty = D.cells[faults[y].cell].tile;
            int kx = tx == 0 ? 0 : tx < 0 ? 1 : 2, ky = ty == 0 ? 0 : ty < 0 ? 1 : 2;
            return kx < ky;
        });
    };
    long cubesMade = 0;
    const int chunk = 64 * 64;
    // each later pass takes the faults that the one before aborted, with ten times the backtracks
    // Reverse-order fault simulation: the patterns from the last to the first, each kept only if it
    // detects a fault that no later kept pattern detects. Every detected fault stays detected, by its
    // new first pattern.
    int compactions = 0;
    auto reverseCompact = [&]() {
        vector<int> detectedList;
        for (size_t i = 0; i < faults.size(); i++)
            if (faults[i].rep == (int)i && faults[i].cls == FC_DT) detectedList.push_back(i);
        int np0 = patterns.size();
        vector<char> keep(np0, 0);
        vector<int> firstKept(faults.size(), -1);
        vector<int> remaining = detectedList;
        for (int end = np0; end > 0 && !remaining.empty(); end -= 64) {
            int start = max(0, end - 64);
            vector<Pattern> batch(patterns.begin() + start, patterns.begin() + end);
            u64 obs[8], valid;
            simulateBatch(batch, good, obs, valid);
            faultSimBatch(good, obs, valid, remaining, masks);
            vector<char> covered(remaining.size(), 0);
            for (int i = (int)batch.size() - 1; i >= 0; i--) {
                bool any = false;
                for (size_t k = 0; k < remaining.size(); k++)
                    if (!covered[k] && ((masks[k] >> i) & 1)) {
                        covered[k] = 1;
                        any = true;
                        firstKept[remaining[k]] = start + i;
                    }
                if (any) keep[start + i] = 1;
            }
            vector<int> still;
            for (size_t k = 0; k < remaining.size(); k++)
                if (!covered[k]) still.push_back(remaining[k]);
            remaining.swap(still);
        }
        if (!remaining.empty()) die("reverse-order compaction lost " + to_string(remaining.size()) + " detected faults");
        vector<int> newIndex(np0, -1);
        vector<Pattern> kept;
        for (int i = 0; i < np0; i++)
            if (keep[i]) newIndex[i] = kept.size(), kept.push_back(patterns[i]);
        // each fault's pattern: the earliest kept one that detects it is not known here; the one
        // found (the latest kept that detects it) is named, which the validation injects against
        for (int fi : detectedList) faults[fi].pattern = newIndex[firstKept[fi]] + 1;
        patterns.swap(kept);
    };
    for (int pass = 0; pass < O.passes; pass++) {
    if (pass >= 1) {
        long again = 0;
        for (int fi : open)
            if (triedNormal[fi] == 2) triedNormal[fi] = 0, again++;
        O.backtracks *= 10;
        fprintf(stderr, "atpg: pass %d: %ld aborted faults, %d backtracks\n", pass + 1, again, O.backtracks);
    }
    for (;;) {
        if (open.empty()) break;
        if ((int)patterns.size() >= O.maxPatterns) {
            // the cap is reached: drop the patterns that later ones make needless, and go on if
            // enough room is won
            if (compactions >= 4) break;
            compactions++;
            size_t before = patterns.size();
            reverseCompact();
            fprintf(stderr, "atpg: reverse-order compaction %d: %zu patterns kept of %zu\n", compactions, patterns.size(), before);
            if (before - patterns.size() < 16) break;
            continue;
        }
        // CUBES for the next untried targets, each from the empty assignment
        vector<int> targets;
        for (int fi : open)
            if (!triedNormal[fi] && !dcRule[fi]) targets.push_back(fi);
        if (targets.empty()) break;
        targetOrder(targets);
        if ((int)targets.size() > chunk) targets.resize(chunk);
        // CUBES: first a test cube of every target alone, in parallel; then each thread builds
        // patterns from its share of the testable targets: a pattern starts from one cube, and
        // later testable targets of the share are added on top while the search finds them a test
        // with the bits already set (dynamic compaction)
        struct Slot {
            vector<pair<int, int>> bits;
            vector<vector<pair<int, int>>> parts;
            int domain;
        };
        vector<vector<Slot>> made(T);
        vector<array<long, 3>> secStats(T, array<long, 3>{0, 0, 0});
        vector<int8_t> verdict(targets.size(), 0);
        vector<vector<pair<int, int>>> cube0(targets.size());
        vector<int> dom0(targets.size(), 0);
        {
            vector<thread> pool;
            atomic<size_t> next{0};
            for (int t = 0; t < T; t++)
                pool.emplace_back([&, t]() {
                    Podem &P = *podems[t];
                    for (;;) {
                        size_t k = next.fetch_add(1);
                        if (k >= targets.size()) break;
                        int fi = targets[k];
                        int result = 0;
                        bool anyAbort = false;
                        for (int d = 0; d < nd; d++) {
                            if (!reachDomain(fi, d)) continue;
                            P.domain = d;
                            P.obsDist = &OBS_dist[d];
                            P.injectFault(fi);
                            result = podemRun(P, O.backtracks);
                            if (result == 1) {
                                for (int n : P.assignedList) cube0[k].push_back({n, Podem::gv(P.val[n])});
                                dom0[k] = d;
                                relax(P, fi, cube0[k]);
                            }
                            if (result < 0) anyAbort = true;
                            P.undoTo(0);
                            P.fault = -1;
                            if (result == 1) break;
                        }
                        verdict[k] = result == 1 ? 3 : anyAbort ? 2 : 1;
                    }
                });
            for (auto &th : pool) th.join();
        }
        {
            vector<thread> pool;
            for (int t = 0; t < T; t++)
                pool.emplace_back([&, t]() {
                    Podem &P = *podems[t];
                    vector<size_t> mine;
                    for (size_t k = t; k < targets.size(); k += T)
                        if (verdict[k] == 3) mine.push_back(k);
                    vector<char> used(mine.size(), 0);
                    for (size_t i = 0; i < mine.size(); i++) {
                        if (used[i]) continue;
                        used[i] = 1;
                        int dom = dom0[mine[i]];
                        Slot slot;
                        slot.domain = dom;
                        vector<pair<int, int>> cube = cube0[mine[i]];
                        slot.parts.push_back({});
                        for (auto [n, v] : cube) slot.parts.back().push_back({bitOfNet[n], v});
                        for (auto [n, v] : cube) P.assign(n, v);
                        size_t mark = P.trail.size();
                        // the same fault in the other tiles, on top of the cube
                        auto addTwins = [&](int f0) {
                            auto it = twinsOf.find(f0);
                            if (it == twinsOf.end()) return;
                            for (int tw : it->second) {
                                if (faults[tw].cls != FC_NONE || dcRule[tw] || triedNormal[tw]) continue;
                                if (!reachDomain(tw, dom)) continue;
                                P.domain = dom;
                                P.obsDist = &OBS_dist[dom];
                                P.injectFault(tw);
                                int res = podemRun(P, 16);
                                if (res == 1) {
                                    vector<pair<int, int>> more;
                                    for (size_t k = cube.size(); k < P.assignedList.size(); k++)
                                        more.push_back({P.assignedList[k], Podem::gv(P.val[P.assignedList[k]])});
                                    P.undoTo(mark);
                                    P.fault = -1;
                                    for (auto [n, v] : more) P.assign(n, v), cube.push_back({n, v});
                                    mark = P.trail.size();
                                } else {
                                    P.undoTo(mark);
                                    P.fault = -1;
                                }
                            }
                        };
                        if (O.twinSecondaries) addTwins(targets[mine[i]]);
                        int tries = 0;
                        for (size_t j = i + 1; j < mine.size() && tries < O.secondaryTries; j++) {
                            if (used[j] || dom0[mine[j]] != dom) continue;
                            // quick check: the cube alone must not contradict this one's own cube
                            bool clash = false;
                            for (auto [n, v] : cube0[mine[j]])
                                if (P.assigned[n] && Podem::gv(P.val[n]) != v) {
                                    clash = true;
                                    break;
                                }
                            tries++;
                            int fj = targets[mine[j]];
                            P.domain = dom;
                            P.obsDist = &OBS_dist[dom];
                            P.injectFault(fj);
                            int res;
                            if (!clash) {
                                // the fault's own cube fits: take it as it is
                                size_t before = P.assignedList.size();
                                for (auto [n, v] : cube0[mine[j]])
                                    if (!P.assigned[n]) P.assign(n, v);
                                res = podemRun(P, 16);
                                (void)before;
                            } else
                                res = podemRun(P, 16);
                            secStats[t][res + 1]++;
                            if (res == 1) {
                                vector<pair<int, int>> more;
                                for (size_t k = cube.size(); k < P.assignedList.size(); k++)
                                    more.push_back({P.assignedList[k], Podem::gv(P.val[P.assignedList[k]])});
                                P.undoTo(mark);
                                P.fault = -1;
                                for (auto [n, v] : more) P.assign(n, v), cube.push_back({n, v});
                                mark = P.trail.size();
                                used[j] = 1;
                                slot.parts.push_back({});
                                for (auto [n, v] : cube) slot.parts.back().push_back({bitOfNet[n], v});
                                if (O.twinSecondaries) addTwins(fj);
                            } else {
                                P.undoTo(mark);
                                P.fault = -1;
                            }
                        }
                        P.undoTo(0);
                        P.fault = -1;
                        for (auto [n, v] : cube) slot.bits.push_back({bitOfNet[n], v});
                        made[t].push_back(slot);
                    }
                });
            for (auto &th : pool) th.join();
        }
        for (size_t k = 0; k < targets.size(); k++) triedNormal[targets[k]] = verdict[k];
        {
            long s[3] = {0, 0, 0};
            for (auto &a : secStats)
                for (int k = 0; k < 3; k++) s[k] += a[k];
            fprintf(stderr, "atpg: round %d: added to a pattern %ld, no test on top %ld, aborted on top %ld; cube bits %ld relaxed to %ld\n", roundNo + 1, s[2], s[1], s[0], relaxBefore, relaxAfter);
        }
        vector<vector<int8_t>> slots;
        vector<int> slotDomain;
        for (int t = 0; t < T; t++)
            for (auto &s : made[t]) {
                if ((int)(patterns.size() + slots.size()) >= O.maxPatterns) break;  // no room
                // first fit into a pattern of this round
                int into = -1;
                for (size_t q = 0; q < slots.size() && into < 0; q++) {
                    if (slotDomain[q] != s.domain) continue;
                    bool ok = true;
                    for (auto [bit, v] : s.bits)
                        if (slots[q][bit] >= 0 && slots[q][bit] != v) {
                            ok = false;
                            break;
                        }
                    if (ok) into = q;
                }
                bool fresh = into < 0;
                if (fresh) {
                    slots.push_back(vector<int8_t>(ns + nh, -1));
                    slotDomain.push_back(s.domain);
                    into = slots.size() - 1;
                }
                vector<int8_t> &slot = slots[into];
                for (auto [bit, v] : s.bits) slot[bit] = v;
                // twins: each part's values at the same flops of every other tile, where nothing conflicts
                for (auto &part : s.parts) {
                    bool tileOnly = !part.empty();
                    int ownTile = -2;
                    // the part's tile bits must all be in one tile; band bits stay as they are
                    for (auto [bit, v] : part) {
                        if (bit >= ns || twinBase[bit] < 0) continue;
                        int t2 = D.cells[M.stateCells[bit]].tile;
                        if (ownTile == -2) ownTile = t2;
                        else if (ownTile != t2) tileOnly = false;
                    }
                    if (!tileOnly || ownTile < 0) continue;
                    for (int t2 = 0; t2 < (int)D.tileNames.size(); t2++) {
                        if (t2 == ownTile) continue;
                        bool ok = true;
                        vector<pair<int, int>> mapped;
                        for (auto [bit, v] : part) {
                            if (bit >= ns || twinBase[bit] < 0) continue;
                            int twin = -1;
                            for (int b2 : twinTable[twinBase[bit]])
                                if (D.cells[M.stateCells[b2]].tile == t2) twin = b2;
                            if (twin < 0 || (slot[twin] >= 0 && slot[twin] != v)) {
                                ok = false;
                                break;
                            }
                            mapped.push_back({twin, v});
                        }
                        if (ok)
                            for (auto [bit, v] : mapped) slot[bit] = v;
                    }
                }
                cubesMade += s.parts.size();
            }
        // faults whose pattern found no room stay targets
        if ((int)(patterns.size() + slots.size()) >= O.maxPatterns) {
            set<int> placedFaults;
            // conservatively: every fault with a cube stays a target unless a pattern detects it
            for (size_t k = 0; k < targets.size(); k++)
                if (verdict[k] == 3) triedNormal[targets[k]] = 0;
        }
        // PATTERNS: random fill, then fault simulation in batches of 64
        Rng r(O.seed * 1000003ULL + roundNo * 131ULL);
        roundNo++;
        long det = 0;
        int keptTotal = 0;
        for (size_t s0 = 0; s0 < slots.size(); s0 += 64) {
            vector<Pattern> batch;
            for (size_t s = s0; s < min(slots.size(), s0 + 64); s++) {
                Pattern p;
                p.state.assign((ns + 63) / 64, 0);
                for (auto &w : p.state) w = r.next();
                for (int b = 0; b < ns; b++)
                    if (slots[s][b] == 1) p.state[b >> 6] |= 1ULL << (b & 63);
                    else if (slots[s][b] == 0) p.state[b >> 6] &= ~(1ULL << (b & 63));
                p.held.assign(nh, 1);
                for (int k = 0; k < nh; k++)
                    if (slots[s][ns + k] >= 0) p.held[k] = slots[s][ns + k];
                p.clock = slotDomain[s];
                batch.push_back(p);
            }
            u64 obs[8], valid;
            simulateBatch(batch, good, obs, valid);
            faultSimBatch(good, obs, valid, open, masks);
            u64 kept = 0;
            vector<char> covered(open.size(), 0);
            for (int i = 0; i < (int)batch.size(); i++) {
                int gsum = 0;
                for (size_t k = 0; k < open.size(); k++)
                    if (!covered[k] && ((masks[k] >> i) & 1)) gsum++;
                if (gsum > 0) {
                    kept |= 1ULL << i;
                    for (size_t k = 0; k < open.size(); k++)
                        if (!covered[k] && ((masks[k] >> i) & 1)) covered[k] = 1;
                }
            }
            vector<int> newIndex(64, -1);
            for (int i = 0; i < (int)batch.size(); i++)
                if ((kept >> i) & 1) {
                    newIndex[i] = patterns.size();
                    patterns.push_back(batch[i]);
                }
            vector<int> still;
            for (size_t k = 0; k < open.size(); k++) {
                u64 m = masks[k] & kept;
                if (m) {
                    faults[open[k]].cls = FC_DT;
                    faults[open[k]].pattern = newIndex[__builtin_ctzll(m)] + 1;
                    det++;
                } else
                    still.push_back(open[k]);
            }
            open.swap(still);
            keptTotal += __builtin_popcountll(kept);
        }
        // a made cube whose fault stays open is an error of the generator
        long lost = 0;
        for (int fi : open)
            if (triedNormal[fi] == 3) lost++;
        if (lost) die("round " + to_string(roundNo) + ": " + to_string(lost) + " faults with a test cube were not detected by the merged patterns");
        long triedOpen = 0, targetsLeft = 0;
        for (int fi : open) {
            if (triedNormal[fi]) triedOpen++;
            else if (!dcRule[fi]) targetsLeft++;
        }
        fprintf(stderr, "atpg: round %d: targets %zu, cubes %ld, patterns made %zu kept %d, detected %ld, open %zu (untestable or aborted %ld, untried %ld), patterns %zu\n",
                roundNo, targets.size(), cubesMade, slots.size(), keptTotal, det, open.size(), triedOpen, targetsLeft, patterns.size());
    }
    }

    long abortedCount = 0, notReached = 0;
    {
        vector<int> still;
        for (int fi : open)
            if (dcRule[fi]) faults[fi].cls = FC_DC;
            else still.push_back(fi);
        open.swap(still);
    }
    for (int fi : open) {
        if (triedNormal[fi] == 2) faults[fi].cls = FC_AB, abortedCount++;
        else if (triedNormal[fi] == 1) faults[fi].cls = FC_ND;
        else faults[fi].cls = FC_AB, notReached++;
    }
    podems.clear();

    // CLASSIFY THE UNTESTABLE: redundant (everything free and observed), blocked (the protocol's
    // constants held, everything else free and observed), X (testable only with an X source)
    {
        vector<int> todo;
        for (int fi : open)
            if (faults[fi].cls == FC_ND) todo.push_back(fi);
        computeCC(F_free, true, CC_free);
        computeCC(F_const, true, CC_const);
        vector<int8_t> result(faults.size(), 0);
        vector<thread> pool;
        atomic<size_t> next{0};
        for (int t = 0; t < T; t++)
            pool.emplace_back([&]() {
                Podem A, B;
                A.setFrame(F_free, ctlFree, CC_free);
                B.setFrame(F_const, ctlConst, CC_const);
                A.domain = B.domain = -1;
                A.obsDist = B.obsDist = &OBS_dist[2];
                for (;;) {
                    size_t k = next.fetch_add(1);
                    if (k >= todo.size()) break;
                    int fi = todo[k];
                    A.injectFault(fi);
                    int a = podemRun(A, (long)backtracksBase * 5);
                    A.undoTo(0);
                    A.fault = -1;
                    if (a == 0) {
                        result[fi] = FC_RE;
                        continue;
                    }
                    if (a < 0) {
                        result[fi] = FC_AB;
                        continue;
                    }
                    B.injectFault(fi);
                    int b = podemRun(B, (long)backtracksBase * 5);
                    B.undoTo(0);
                    B.fault = -1;
                    result[fi] = b == 0 ? FC_BL : b == 1 ? FC_XU : FC_AB;
                }
            });
        for (auto &th : pool) th.join();
        for (int fi : todo) faults[fi].cls = (FClass)result[fi];
    }

    // every member takes its representative's class
    for (size_t i = 0; i < faults.size(); i++) {
        faults[i].cls = faults[faults[i].rep].cls;
        faults[i].pattern = faults[faults[i].rep].pattern;
    }

    // GOOD MACHINE RESPONSES of every pattern, for the STIL
    int np = patterns.size();
    vector<vector<int8_t>> unload(np, vector<int8_t>(M.stateCells.size(), 2));
    for (int b = 0; b < np; b += 64) {
        vector<Pattern> batch(patterns.begin() + b, patterns.begin() + min(np, b + 64));
        u64 obs[8], valid;
        simulateBatch(batch, good, obs, valid);
        for (int s = 0; s < (int)M.stateCells.size(); s++) {
            int c = M.stateCells[s];
            int g = M.capGate[c];
            W v = good[D.gates[g].out];
            int dom = M.flopDomain[c];
            for (int i = 0; i < (int)batch.size(); i++) {
                // a flop of the other clock keeps its loaded value
                int loaded = (batch[i].state[s >> 6] >> (s & 63)) & 1;
                int r;
                if (batch[i].clock != dom) r = loaded;
                else r = (v.one >> i) & 1 ? 1 : (v.zero >> i) & 1 ? 0 : 2;
                unload[b + i][s] = r;
            }
        }
    }

    // STIL
    {
        FILE *f = openOut(O.name + ".stil");
        auto q = [](const string &s) { return "\"" + s + "\""; };
        fprintf(f, "STIL 1.0;\n\nHeader {\n    Title \"%s stuck-at patterns\";\n", O.top.c_str());
        fprintf(f, "    Ann {* Generated by the project's pattern generator (dft/atpg.cpp); do not edit. *}\n");
        fprintf(f, "    Ann {* seed %" PRIu64 ", threads %d, %d capture patterns after the chain test *}\n", O.seed, O.threads, np);
        fprintf(f, "    Ann {* A scan-in string of chain i has its length L_i and is applied in the last L_i shifts; a scan-out string is strobed in the first L_i shifts. *}\n");
        fprintf(f, "    Ann {* In ScanCells a '!' before a cell marks an odd number of inversions from the previous point to that cell's output; a trailing '!' marks one from the last cell to the scan-out port. *}\n}\n\n");
        vector<string> sig;
        fprintf(f, "Signals {\n");
        for (auto &c : D.clockNames) fprintf(f, "    %s In;\n", q(c).c_str());
        for (int p : M.heldPorts) fprintf(f, "    %s In;\n", q(D.ports[p].name).c_str());
        for (auto &[n, v] : O.captureConst)
            if (portByName(n) >= 0) fprintf(f, "    %s In;\n", q(n).c_str());
        for (auto &ch : M.chains) fprintf(f, "    %s In { ScanIn; }\n", q(ch.in).c_str());
        for (auto &ch : M.chains) fprintf(f, "    %s Out { ScanOut; }\n", q(ch.out).c_str());
        fprintf(f, "}\n\nSignalGroups {\n");
        string clocks, sis, sos;
        for (auto &c : D.clockNames) clocks += (clocks.empty() ? "" : " + ") + q(c);
        for (auto &ch : M.chains) sis += (sis.empty() ? "" : " + ") + q(ch.in), sos += (sos.empty() ? "" : " + ") + q(ch.out);
        fprintf(f, "    \"_clocks\" = '%s';\n    \"_si\" = '%s';\n    \"_so\" = '%s';\n}\n\n", clocks.c_str(), sis.c_str(), sos.c_str());
        fprintf(f, "Timing {\n    WaveformTable \"_wft_\" {\n        Period '10ns';\n        Waveforms {\n");
        for (auto &c : D.clockNames) {
            fprintf(f, "            %s { 0 { '0ns' D; } }\n", q(c).c_str());
            fprintf(f, "            %s { P { '0ns' D; '5ns' U; '8ns' D; } }\n", q(c).c_str());
        }
        for (int p : M.heldPorts) fprintf(f, "            %s { 01 { '0ns' D/U; } }\n", q(D.ports[p].name).c_str());
        for (auto &[n, v] : O.captureConst)
            if (portByName(n) >= 0) fprintf(f, "            %s { 01 { '0ns' D/U; } }\n", q(n).c_str());
        for (auto &ch : M.chains) fprintf(f, "            %s { 01 { '0ns' D/U; } }\n", q(ch.in).c_str());
        for (auto &ch : M.chains) fprintf(f, "            %s { LHX { '0ns' X; '3ns' L/H/X; } }\n", q(ch.out).c_str());
        fprintf(f, "        }\n    }\n}\n\nScanStructures {\n");
        for (auto &ch : M.chains) {
            bool parity = ch.outInv;
            for (auto &cc : ch.cells) parity ^= cc.inv;
            fprintf(f, "    ScanChain %s {\n        ScanLength %zu;\n        ScanIn %s;\n        ScanOut %s;\n        ScanInversion %d;\n        ScanMasterClock %s;\n        ScanCells",
                    q(ch.name).c_str(), ch.cells.size(), q(ch.in).c_str(), q(ch.out).c_str(), parity ? 1 : 0,
                    q(D.clockNames[ch.clockDomain]).c_str());
            for (auto &cc : ch.cells) fprintf(f, "%s %s", cc.inv ? " !" : "", q(D.cells[cc.cell].name).c_str());
            fprintf(f, "%s;\n    }\n", ch.outInv ? " !" : "");
        }
        fprintf(f, "}\n\nProcedures {\n");
        string hashes(M.chains.size(), '#');
        string zeros(D.clockNames.size(), '0'), pulses(D.clockNames.size(), 'P');
        string constShift, constCapture;
        for (auto &[n, v] : O.shiftConst)
            if (portByName(n) >= 0) constShift += " " + q(n) + " = " + to_string(v) + ";";
        for (auto &[n, v] : O.captureConst)
            if (portByName(n) >= 0) constCapture += " " + q(n) + " = " + to_string(v) + ";";
        fprintf(f, "    \"load_unload\" {\n        W \"_wft_\";\n        V { \"_clocks\" = %s;%s }\n", zeros.c_str(), constShift.c_str());
        fprintf(f, "        Shift { V { \"_si\" = %s; \"_so\" = %s; \"_clocks\" = %s; } }\n    }\n", hashes.c_str(), hashes.c_str(), pulses.c_str());
        for (int d = 0; d < (int)D.clockNames.size(); d++) {
            string pulse = zeros;
            pulse[d] = 'P';
            fprintf(f, "    \"capture_%s\" {\n        W \"_wft_\";\n        V { \"_clocks\" = %s;%s }\n        V { \"_clocks\" = %s; }\n        V { \"_clocks\" = %s;%s }\n    }\n",
                    D.clockNames[d].c_str(), zeros.c_str(), constCapture.c_str(), pulse.c_str(), zeros.c_str(), constShift.c_str());
        }
        fprintf(f, "}\n\nPatternBurst \"_burst_\" { PatList { \"_pattern_\"; } }\nPatternExec { PatternBurst \"_burst_\"; }\n\n");
        fprintf(f, "Pattern \"_pattern_\" {\n    W \"_wft_\";\n");
        string heldOnes;
        for (int p : M.heldPorts) heldOnes += " " + q(D.ports[p].name) + " = 1;";
        fprintf(f, "    \"setup\": V { \"_clocks\" = %s;%s%s }\n", zeros.c_str(), constShift.c_str(), heldOnes.c_str());
        // per cell: parity from scan-in to its output, and from its output to scan-out
        auto cellValueFromLoad = [&](const Chain &ch, vector<int> &inPar, vector<int> &outPar) {
            int L = ch.cells.size();
            inPar.assign(L, 0);
            outPar.assign(L, 0);
            int p = 0;
            for (int j = 0; j < L; j++) p ^= ch.cells[j].inv, inPar[j] = p;
            int o = ch.outInv;
            for (int j = L - 1; j >= 0; j--) {
                outPar[j] = o;
                if (j > 0) o ^= ch.cells[j].inv;
            }
        };
        vector<vector<int>> inPar(M.chains.size()), outPar(M.chains.size());
        for (size_t k = 0; k < M.chains.size(); k++) cellValueFromLoad(M.chains[k], inPar[k], outPar[k]);
        // chain test load: 0011 repeated at the cells; expected = the cells' values at scan-out
        auto chainTestCell = [&](int j) { return (j >> 1) & 1; };
        auto writeLoad = [&](int k, function<int(int)> cellValue) {
            const Chain &ch = M.chains[k];
            int L = ch.cells.size();
            string s(L, '0');
            for (int j = 0; j < L; j++) s[L - 1 - j] = '0' + (cellValue(j) ^ inPar[k][j]);
            fprintf(f, "            %s = %s;\n", q(ch.in).c_str(), s.c_str());
        };
        auto writeUnload = [&](int k, function<int(int)> cellValue) {
            const Chain &ch = M.chains[k];
            int L = ch.cells.size();
            string s(L, 'X');
            for (int kk = 0; kk < L; kk++) {
                int j = L - 1 - kk;
                int v = cellValue(j);
                s[kk] = v == 2 ? 'X' : ((v ^ outPar[k][j]) ? 'H' : 'L');
            }
            fprintf(f, "            %s = %s;\n", q(ch.out).c_str(), s.c_str());
        };
        auto heldLine = [&](const Pattern *p) {
            string s;
            for (size_t k = 0; k < M.heldPorts.size(); k++) s += " " + q(D.ports[M.heldPorts[k]].name) + " = " + (p ? to_string(p->held[k]) : "1") + ";";
            return s;
        };
        auto cellState = [&](const Pattern &p, int k, int j) {
            int s = stateIndexOfCell[M.chains[k].cells[j].cell];
            return (int)((p.state[s >> 6] >> (s & 63)) & 1);
        };
        fprintf(f, "    \"pattern 0\": Ann {* chain test *}\n        V {%s }\n        Call \"load_unload\" {\n", heldLine(nullptr).c_str());
        for (size_t k = 0; k < M.chains.size(); k++) writeLoad(k, chainTestCell);
        fprintf(f, "        }\n");
        for (int i = 0; i <= np; i++) {
            const Pattern *p = i < np ? &patterns[i] : nullptr;
            if (p) fprintf(f, "    \"pattern %d\": V {%s }\n        Call \"load_unload\" {\n", i + 1, heldLine(p).c_str());
            else fprintf(f, "    \"end\": Call \"load_unload\" {\n");
            for (size_t k = 0; k < M.chains.size(); k++) {
                if (p) writeLoad(k, [&](int j) { return cellState(*p, k, j); });
                if (i == 0) writeUnload(k, chainTestCell);
                else
                    writeUnload(k, [&](int j) {
                        int s = stateIndexOfCell[M.chains[k].cells[j].cell];
                        return (int)unload[i - 1][s];
                    });
            }
            fprintf(f, "        }\n");
            if (p) fprintf(f, "        Call \"capture_%s\";\n", D.clockNames[p->clock].c_str());
        }
        fprintf(f, "}\n");
        fclose(f);
    }

    // FAULT LIST (collapsed) and REPORT
    {
        FILE *f = openOut("faults.txt");
        fprintf(f, "# Generated by the project's pattern generator (dft/atpg.cpp): one collapsed stuck-at fault a line.\n");
        fprintf(f, "# class value site pattern region members\n");
        for (int fi : reps) {
            const Fault &x = faults[fi];
            fprintf(f, "%s %d %s %s %s %d\n", className[x.cls], x.value, pinName(fi).c_str(),
                    x.pattern > 0 ? to_string(x.pattern).c_str() : (x.cls == FC_DC ? "0" : "-"),
                    regionNames[faultRegion(fi)].c_str(), x.members);
        }
        fclose(f);
    }
    {
        FILE *f = openOut("report.txt");
        int nr = regionNames.size();
        const int NC = 10;
        vector<array<long, NC>> col(nr + 1), unc(nr + 1);
        for (auto &a : col) a.fill(0);
        for (auto &a : unc) a.fill(0);
        for (int fi : reps) {
            int r = faultRegion(fi);
            col[r][faults[fi].cls]++;
            col[nr][faults[fi].cls]++;
        }
        for (size_t i = 0; i < faults.size(); i++) {
            int r = faultRegion(faults[i].rep);
            unc[r][faults[i].cls]++;
            unc[nr][faults[i].cls]++;
        }
        fprintf(f, "# Generated by the project's pattern generator (dft/atpg.cpp).\n");
        fprintf(f, "design %s\nseed %" PRIu64 "\nthreads %d\n", O.top.c_str(), O.seed, O.threads);
        fprintf(f, "cells %zu\nscan flops %zu\nchains %zu\n", D.cells.size(), M.stateCells.size(), M.chains.size());
        size_t longest = 0;
        for (auto &ch : M.chains) longest = max(longest, ch.cells.size());
        fprintf(f, "longest chain %zu\n", longest);
        fprintf(f, "faults uncollapsed %zu\nfaults collapsed %zu\n", faults.size(), reps.size());
        long clkPatterns = 0, otherPatterns = 0;
        for (auto &p : patterns) (p.clock == 0 ? clkPatterns : otherPatterns)++;
        fprintf(f, "patterns %d (chain test 1, random %d, deterministic %d; capture on %s %ld",
                np + 1, randomKept, np - randomKept, D.clockNames[0].c_str(), clkPatterns);
        if (D.clockNames.size() > 1) fprintf(f, ", on %s %ld", D.clockNames[1].c_str(), otherPatterns);
        fprintf(f, ")\n");
        // the STIL's vectors: setup, each load_unload's first vector and its shifts, each pattern's
        // reset vector and three capture vectors
        long cycles = (long)(np + 2) * ((long)longest + 1) + 4L * np + 2;
        fprintf(f, "test cycles %ld (at 10 ns: %.3f ms)\n", cycles, cycles * 10e-9 * 1e3);
        fprintf(f, "\n# region: classes on collapsed faults (uncollapsed in brackets); test coverage = (DT+DC)/(all-UU-TI-RE); fault coverage = (DT+DC)/all\n");
        fprintf(f, "%-44s %9s", "region", "all");
        for (int k = 1; k < NC; k++) fprintf(f, " %8s", className[k]);
        fprintf(f, " %8s %8s\n", "test%", "fault%");
        auto line = [&](const string &name, const array<long, NC> &a, const array<long, NC> &u) {
            long all = 0, ua = 0;
            for (int k = 1; k < NC; k++) all += a[k], ua += u[k];
            if (all == 0) return;
            long det = a[FC_DT] + a[FC_DC], denom = all - a[FC_UU] - a[FC_TI] - a[FC_RE];
            long udet = u[FC_DT] + u[FC_DC], udenom = ua - u[FC_UU] - u[FC_TI] - u[FC_RE];
            fprintf(f, "%-44s %9ld", name.c_str(), all);
            for (int k = 1; k < NC; k++) fprintf(f, " %8ld", a[k]);
            fprintf(f, " %8.3f %8.3f\n", denom ? 100.0 * det / denom : 100.0, 100.0 * det / all);
            fprintf(f, "%-44s %9ld", ("  (uncollapsed)"), ua);
            for (int k = 1; k < NC; k++) fprintf(f, " %8ld", u[k]);
            fprintf(f, " %8.3f %8.3f\n", udenom ? 100.0 * udet / udenom : 100.0, 100.0 * udet / ua);
        };
        for (int r = 0; r < nr; r++) line(regionNames[r], col[r], unc[r]);
        // tiles together, ports together, shadow together
        array<long, NC> t{}, tu{}, s{}, su{}, p{}, pu{};
        for (int r = 0; r < nr; r++) {
            auto &dst = regionNames[r].rfind("shadow:", 0) == 0 ? s : regionNames[r].rfind("ports:", 0) == 0 ? p : r < (int)D.tileNames.size() ? t : t;
            auto &dstu = regionNames[r].rfind("shadow:", 0) == 0 ? su : regionNames[r].rfind("ports:", 0) == 0 ? pu : tu;
            if (regionNames[r] == "band") continue;
            for (int k = 0; k < NC; k++) dst[k] += col[r][k], dstu[k] += unc[r][k];
        }
        line("all tiles", t, tu);
        line("memories' shadow", s, su);
        line("functional ports' cones", p, pu);
        line("whole design", col[nr], unc[nr]);
        // the blocked class by cause: the cell's function and the pin, on collapsed faults
        auto kindOf = [](const string &lib) {
            string k = lib.substr(0, lib.find("_ASAP7"));
            size_t x = k.find_last_of('x');
            if (x != string::npos && x > 0 && x + 1 < k.size() && isdigit((unsigned char)k[x + 1])) k = k.substr(0, x);
            return k;
        };
        for (FClass c : {FC_BL, FC_XU, FC_AB}) {
            map<string, long> causes;
            for (int fi : reps)
                if (faults[fi].cls == c) {
                    const Fault &x = faults[fi];
                    const LibCell &lc = D.libs[D.cells[x.cell].lib];
                    string where = D.cells[x.cell].tile >= 0 ? "tiles" : regionNames[faultRegion(fi)];
                    causes[where + " " + kindOf(lc.name) + "/" + lc.pins[x.pin].name + " stuck-at " + to_string(x.value)]++;
                }
            vector<pair<long, string>> sorted;
            for (auto &[k, n] : causes) sorted.push_back({-n, k});
            sort(sorted.begin(), sorted.end());
            fprintf(f, "\n# %s faults by region, cell function and pin (collapsed), the 12 largest of %zu\n", className[c], sorted.size());
            for (size_t k = 0; k < sorted.size() && k < 12; k++)
                fprintf(f, "%s %s %ld\n", className[c], sorted[k].second.c_str(), -sorted[k].first);
        }
        fclose(f);
    }
    // named cells' faults (the release's used spares)
    if (!O.usedSpares.empty()) {
        string text = readFile(O.usedSpares);
        FILE *f = openOut("named.txt");
        fprintf(f, "# Generated by the project's pattern generator (dft/atpg.cpp): faults on the named cells.\n");
        size_t st = 0;
        while (st < text.size()) {
            size_t e = text.find('\n', st);
            if (e == string::npos) e = text.size();
            string name = text.substr(st, e - st);
            st = e + 1;
            while (!name.empty() && isspace((unsigned char)name.back())) name.pop_back();
            if (name.empty()) continue;
            bool found = false;
            for (size_t i = 0; i < faults.size(); i++)
                if (D.cells[faults[i].cell].name == name) {
                    found = true;
                    fprintf(f, "%s %d %s\n", className[faults[i].cls], faults[i].value, pinName(i).c_str());
                }
            if (!found) die("named cell " + name + " is not in the netlist");
        }
        fclose(f);
    }
    // injection sample: detected faults over the tiles and the band, clock gate enables and the
    // settled flops' cone among them, and a few chain-test faults
    {
        Rng r(O.seed * 7919ULL + 17);
        vector<int> dt, must, dc;
        for (int fi : reps) {
            const Fault &x = faults[fi];
            if (x.cls == FC_DT) {
                const LibCell &lc = D.libs[D.cells[x.cell].lib];
                bool special = (lc.kind == 3 && (x.pin == lc.pENA)) || !x.syncOverride.empty();
                // the settled flops' own pins and the cells that read their outputs
                for (int c : M.syncCells) {
                    if (x.cell == c) special = true;
                    int q = D.cells[c].pinNet[D.libs[D.cells[c].lib].pQ];
                    if (q >= 0)
                        for (auto [lc2, lp] : D.nets[q].loads)
                            if (lc2 == x.cell) special = true;
                }
                (special ? must : dt).push_back(fi);
            } else if (x.cls == FC_DC)
                dc.push_back(fi);
        }
        vector<int> sample;
        // up to 40 of the special ones
        for (int k = 0; k < (int)must.size() && k < 40; k++) {
            int j = k + r.below(must.size() - k);
            swap(must[k], must[j]);
            sample.push_back(must[k]);
        }
        for (int k = 0; k < (int)dt.size() && (int)sample.size() < O.injectCount; k++) {
            int j = k + r.below(dt.size() - k);
            swap(dt[k], dt[j]);
            sample.push_back(dt[k]);
        }
        // the chain test's faults: first one of each rule (the scan enable at a flop stuck at its
        // capture value, a clock path pin, a scan path pin), then any
        {
            vector<vector<int>> byRule(3);
            for (int fi : dc) {
                int pf = M.pinBase[faults[fi].cell] + faults[fi].pin;
                byRule[M.scanEnPin[pf] >= 0 ? 0 : M.clockPathPin[pf] ? 1 : 2].push_back(fi);
            }
            int taken = 0;
            for (auto &list : byRule)
                if (!list.empty() && taken < O.injectChain) {
                    int j = r.below(list.size());
                    sample.push_back(list[j]);
                    list.erase(list.begin() + j);
                    taken++;
                }
            vector<int> rest;
            for (auto &list : byRule) rest.insert(rest.end(), list.begin(), list.end());
            for (int k = 0; k < (int)rest.size() && taken < O.injectChain; k++, taken++) {
                int j = k + r.below(rest.size() - k);
                swap(rest[k], rest[j]);
                sample.push_back(rest[k]);
            }
        }
        FILE *f = openOut("inject.txt");
        fprintf(f, "# Generated by the project's pattern generator (dft/atpg.cpp): seeded sample of detected faults.\n");
        fprintf(f, "# site value pattern\n");
        for (int fi : sample) fprintf(f, "%s %d %d\n", pinName(fi).c_str(), faults[fi].value, faults[fi].cls == FC_DC ? 0 : faults[fi].pattern);
        fclose(f);
    }
    fprintf(stderr, "atpg: done: %d patterns after the chain test, aborted %ld, not reached %ld\n", np, abortedCount, notReached);
    return 0;
}
