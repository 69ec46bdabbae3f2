/* STIL (IEEE 1450) reader and vector player for the stuck-at pattern bench, called through DPI-C. */
#include <ctype.h>
#include <errno.h>
#include <stdarg.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/* LIMITS */
#define MAX_EVENTS_PER_WAVE 8
#define MAX_WAVES_PER_SIGNAL 16
#define MAX_CYCLE_EVENTS 4096

enum { DIR_IN, DIR_OUT };
enum { STMT_W, STMT_V, STMT_SHIFT, STMT_CALL };
enum { PHASE_SERIAL, PHASE_PRELOAD, PHASE_LOAD, PHASE_CAPTURE, PHASE_NEXT };

typedef struct {
  char *name;
  int dir;
  int clock;        /* named by a ScanMasterClock */
  int chain_in;     /* chain whose ScanIn it is, or -1 */
  int chain_out;
} Signal;

typedef struct {
  char *name;
  int *members;
  int count;
} Group;

typedef struct {
  char wfc;
  int count;
  long time_ps[MAX_EVENTS_PER_WAVE];
  char event[MAX_EVENTS_PER_WAVE];
} Wave;

typedef struct {
  int count;
  Wave waves[MAX_WAVES_PER_SIGNAL];
} SignalWaves;

typedef struct {
  char *name;
  long period_ps;
  SignalWaves *signals; /* one per signal */
} Table;

typedef struct {
  char *name;
  int length;
  int scan_in, scan_out;
  int inversion;
  int clock;
  int first_cell; /* index into the global cell list */
  unsigned char *flag; /* inversion before each cell's output */
  int tail;
} Chain;

typedef struct {
  int target;   /* signal or group index */
  int is_group;
  char *data;
  int length;
} Assign;

typedef struct Stmt Stmt;
struct Stmt {
  int kind;
  int line;
  char *label;
  int table;          /* W */
  Assign *assigns;    /* V, Call data */
  int assign_count;
  Stmt *body;         /* Shift */
  int body_count;
  int procedure;      /* Call */
};

typedef struct {
  char *name;
  Stmt *body;
  int body_count;
  int shifts; /* holds a Shift */
} Procedure;

typedef struct {
  int number;    /* N of "pattern N" */
  int start;     /* first statement of the label */
  int end;       /* one past its last statement */
  int load;      /* its first Call of a scan procedure, or -1 */
  int capture;   /* statements follow the load */
} PatternLabel;

/* THE FILE */
static char error_text[4096];
static char *text;
static long text_length;
static long cursor;
static int line_number;
static char file_name[1024];

static Signal *signals;
static int signal_count;
static Group *groups;
static int group_count;
static Table *tables;
static int table_count;
static Chain *chains;
static int chain_count;
static char **cell_names;
static int cell_count;
static Procedure *procedures;
static int procedure_count;
static Stmt *pattern_body;
static int pattern_body_count;
static PatternLabel *labels;
static int label_count;
static int burst_seen, exec_seen, pattern_seen;
static int longest_chain;

/* TOKENS */
enum { TOK_END, TOK_WORD, TOK_STRING, TOK_QUOTE, TOK_PUNCT };
typedef struct {
  int kind;
  char *text; /* points into a scratch copy */
  int length;
  int line;
  char punct;
} Token;

static Token token;
static char *token_text;
static size_t token_capacity;

static int fail(const char *format, ...) {
  va_list args;
  char message[1500];
  if (error_text[0]) return -1;
  va_start(args, format);
  vsnprintf(message, sizeof message, format, args);
  va_end(args);
  snprintf(error_text, sizeof error_text, "%s:%d: %s", file_name, token.line ? token.line : line_number, message);
  return -1;
}

static void *grow(void *array, int count, size_t size) {
  /* room for one more element; capacities double at powers of two */
  if (count == 0 || (count & (count - 1)) == 0) {
    void *bigger = realloc(array, (size_t)(count ? 2 * count : 1) * size);
    if (!bigger) {
      fprintf(stderr, "stil: out of memory\n");
      abort();
    }
    return bigger;
  }
  return array;
}

static char *copy(const char *start, int length) {
  char *result = malloc((size_t)length + 1);
  memcpy(result, start, (size_t)length);
  result[length] = 0;
  return result;
}

static void store_token(const char *start, int length) {
  if ((size_t)length + 1 > token_capacity) {
    token_capacity = (size_t)length + 1024;
    token_text = realloc(token_text, token_capacity);
  }
  memcpy(token_text, start, (size_t)length);
  token_text[length] = 0;
  token.text = token_text;
  token.length = length;
}

static int skip_blank(void) {
  for (;;) {
    while (cursor < text_length && isspace((unsigned char)text[cursor])) {
      if (text[cursor] == '\n') line_number++;
      cursor++;
    }
    if (cursor + 1 < text_length && text[cursor] == '/' && text[cursor + 1] == '/') {
      while (cursor < text_length && text[cursor] != '\n') cursor++;
      continue;
    }
    if (cursor + 1 < text_length && text[cursor] == '/' && text[cursor + 1] == '*') {
      cursor += 2;
      while (cursor + 1 < text_length && !(text[cursor] == '*' && text[cursor + 1] == '/')) {
        if (text[cursor] == '\n') line_number++;
        cursor++;
      }
      if (cursor + 1 >= text_length) return fail("comment not closed");
      cursor += 2;
      continue;
    }
    /* Ann {* ... *} may stand before any statement and is dropped */
    if (cursor + 3 <= text_length && strncmp(text + cursor, "Ann", 3) == 0 &&
        (cursor + 3 == text_length || !isalnum((unsigned char)text[cursor + 3]))) {
      long after = cursor + 3;
      while (after < text_length && isspace((unsigned char)text[after])) {
        if (text[after] == '\n') line_number++;
        after++;
      }
      if (after + 1 >= text_length || text[after] != '{' || text[after + 1] != '*') {
        return fail("Ann without {*");
      }
      after += 2;
      while (after + 1 < text_length && !(text[after] == '*' && text[after + 1] == '}')) {
        if (text[after] == '\n') line_number++;
        after++;
      }
      if (after + 1 >= text_length) return fail("Ann {* not closed by *}");
      cursor = after + 2;
      continue;
    }
    return 0;
  }
}

static int next(void) {
  if (skip_blank()) return -1;
  token.line = line_number;
  if (cursor >= text_length) {
    token.kind = TOK_END;
    store_token("", 0);
    return 0;
  }
  char c = text[cursor];
  if (c == '"' || c == '\'') {
    long start = ++cursor;
    while (cursor < text_length && text[cursor] != c) {
      if (text[cursor] == '\n') return fail("string not closed on its line");
      cursor++;
    }
    if (cursor >= text_length) return fail("string not closed");
    store_token(text + start, (int)(cursor - start));
    cursor++;
    token.kind = c == '"' ? TOK_STRING : TOK_QUOTE;
    return 0;
  }
  if (isalnum((unsigned char)c) || c == '_' || c == '#' || c == '%' || c == '.') {
    long start = cursor;
    while (cursor < text_length && (isalnum((unsigned char)text[cursor]) || text[cursor] == '_' ||
                                    text[cursor] == '#' || text[cursor] == '%' || text[cursor] == '.')) {
      cursor++;
    }
    store_token(text + start, (int)(cursor - start));
    token.kind = TOK_WORD;
    return 0;
  }
  if (strchr("{};:=!/+", c)) {
    store_token(text + cursor, 1);
    token.punct = c;
    token.kind = TOK_PUNCT;
    cursor++;
    return 0;
  }
  return fail("unexpected character '%c'", c);
}

static int is_punct(char c) { return token.kind == TOK_PUNCT && token.punct == c; }
static int is_word(const char *word) { return token.kind == TOK_WORD && strcmp(token.text, word) == 0; }

static int expect_punct(char c) {
  if (!is_punct(c)) return fail("expected '%c', found '%s'", c, token.text);
  return next();
}

static int expect_word(const char *word) {
  if (!is_word(word)) return fail("expected %s, found '%s'", word, token.text);
  return next();
}

static char *take_string(const char *what) {
  if (token.kind != TOK_STRING) {
    fail("expected the quoted name of %s, found '%s'", what, token.text);
    return NULL;
  }
  char *result = copy(token.text, token.length);
  if (next()) {
    free(result);
    return NULL;
  }
  return result;
}

/* NAMES */
static int find_signal(const char *name) {
  for (int i = 0; i < signal_count; i++)
    if (strcmp(signals[i].name, name) == 0) return i;
  return -1;
}

static int find_group(const char *name) {
  for (int i = 0; i < group_count; i++)
    if (strcmp(groups[i].name, name) == 0) return i;
  return -1;
}

static int find_table(const char *name) {
  for (int i = 0; i < table_count; i++)
    if (strcmp(tables[i].name, name) == 0) return i;
  return -1;
}

static int find_procedure(const char *name) {
  for (int i = 0; i < procedure_count; i++)
    if (strcmp(procedures[i].name, name) == 0) return i;
  return -1;
}

/* Members of a signal or a group, for Waveforms and V. */
static int members_of(const char *name, const int **members, int *count, int *single) {
  int index = find_signal(name);
  if (index >= 0) {
    *single = index;
    *members = single;
    *count = 1;
    return 0;
  }
  index = find_group(name);
  if (index >= 0) {
    *members = groups[index].members;
    *count = groups[index].count;
    return 0;
  }
  return fail("'%s' is neither a signal nor a signal group", name);
}

/* BLOCKS */
static int parse_header(void) {
  if (next() || expect_punct('{')) return -1;
  while (!is_punct('}')) {
    if (is_word("Title")) {
      if (next()) return -1;
      if (token.kind != TOK_STRING) return fail("Title needs a quoted text");
      if (next() || expect_punct(';')) return -1;
    } else {
      return fail("'%s' is not read in Header", token.text);
    }
  }
  return next();
}

static int parse_signals(void) {
  if (next() || expect_punct('{')) return -1;
  while (!is_punct('}')) {
    char *name = take_string("a signal");
    if (!name) return -1;
    if (find_signal(name) >= 0) return fail("signal '%s' declared twice", name);
    int dir;
    if (is_word("In")) dir = DIR_IN;
    else if (is_word("Out")) dir = DIR_OUT;
    else return fail("signal '%s' has type '%s', not In or Out", name, token.text);
    signals = grow(signals, signal_count, sizeof *signals);
    Signal *signal = &signals[signal_count++];
    memset(signal, 0, sizeof *signal);
    signal->name = name;
    signal->dir = dir;
    signal->chain_in = signal->chain_out = -1;
    if (next()) return -1;
    if (is_punct(';')) {
      if (next()) return -1;
      continue;
    }
    if (expect_punct('{')) return -1;
    while (!is_punct('}')) {
      if (is_word("ScanIn") && dir == DIR_IN) {
        if (next()) return -1;
      } else if (is_word("ScanOut") && dir == DIR_OUT) {
        if (next()) return -1;
      } else {
        return fail("signal attribute '%s' is not read", token.text);
      }
      if (expect_punct(';')) return -1;
    }
    if (next()) return -1;
  }
  return next();
}

static int parse_groups(void) {
  if (next() || expect_punct('{')) return -1;
  while (!is_punct('}')) {
    char *name = take_string("a signal group");
    if (!name) return -1;
    if (find_group(name) >= 0 || find_signal(name) >= 0) return fail("group name '%s' is taken", name);
    if (expect_punct('=')) return -1;
    if (token.kind != TOK_QUOTE) return fail("group '%s' needs a quoted expression", name);
    groups = grow(groups, group_count, sizeof *groups);
    Group *group = &groups[group_count++];
    group->name = name;
    group->members = NULL;
    group->count = 0;
    /* "a" + "b" + ... */
    const char *p = token.text;
    for (;;) {
      while (isspace((unsigned char)*p)) p++;
      if (*p != '"') return fail("group '%s': expected a quoted signal name", name);
      const char *start = ++p;
      while (*p && *p != '"') p++;
      if (!*p) return fail("group '%s': name not closed", name);
      char *member = copy(start, (int)(p - start));
      p++;
      int index = find_signal(member);
      if (index < 0) return fail("group '%s' names the undeclared signal '%s'", name, member);
      free(member);
      group->members = grow(group->members, group->count, sizeof(int));
      group->members[group->count++] = index;
      while (isspace((unsigned char)*p)) p++;
      if (!*p) break;
      if (*p != '+') return fail("group '%s': expected + between names", name);
      p++;
    }
    if (next() || expect_punct(';')) return -1;
  }
  return next();
}

static long parse_time(const char *expression) {
  /* a number with ns or ps, or 0 */
  char *end;
  errno = 0;
  double value = strtod(expression, &end);
  if (end == expression || errno) return fail("time '%s' is not a number with a unit", expression), -1;
  while (isspace((unsigned char)*end)) end++;
  double scale;
  if (strcmp(end, "ns") == 0) scale = 1000.0;
  else if (strcmp(end, "ps") == 0) scale = 1.0;
  else if (*end == 0 && value == 0.0) scale = 1.0;
  else return fail("time '%s' is not a number with ns or ps", expression), -1;
  double picoseconds = value * scale;
  long rounded = (long)(picoseconds + 0.5);
  if (picoseconds < 0 || (double)rounded - picoseconds > 1e-6 || picoseconds - (double)rounded > 1e-6) {
    return fail("time '%s' is not a whole number of picoseconds", expression), -1;
  }
  return rounded;
}

static int valid_event(char event, int dir) {
  if (dir == DIR_IN) return strchr("DUZN", event) != NULL;
  return strchr("LHXT", event) != NULL;
}

static int parse_timing(void) {
  if (next() || expect_punct('{')) return -1;
  while (!is_punct('}')) {
    if (expect_word("WaveformTable")) return -1;
    char *name = take_string("a waveform table");
    if (!name) return -1;
    if (find_table(name) >= 0) return fail("waveform table '%s' twice", name);
    tables = grow(tables, table_count, sizeof *tables);
    Table *table = &tables[table_count++];
    table->name = name;
    table->period_ps = -1;
    table->signals = calloc((size_t)(signal_count ? signal_count : 1), sizeof(SignalWaves));
    if (expect_punct('{')) return -1;
    while (!is_punct('}')) {
      if (is_word("Period")) {
        if (next()) return -1;
        if (token.kind != TOK_QUOTE) return fail("Period needs a quoted time");
        table->period_ps = parse_time(token.text);
        if (table->period_ps <= 0) return fail("Period must be above 0");
        if (next() || expect_punct(';')) return -1;
      } else if (is_word("Waveforms")) {
        if (next() || expect_punct('{')) return -1;
        while (!is_punct('}')) {
          char *target = take_string("a signal or group");
          if (!target) return -1;
          const int *members = NULL;
          int count = 0, single;
          if (members_of(target, &members, &count, &single)) return -1;
          if (expect_punct('{')) return -1;
          while (!is_punct('}')) {
            if (token.kind != TOK_WORD) return fail("expected waveform characters, found '%s'", token.text);
            char wfcs[MAX_WAVES_PER_SIGNAL + 1];
            if (token.length > MAX_WAVES_PER_SIGNAL) return fail("too many waveform characters");
            strcpy(wfcs, token.text);
            int wfc_count = token.length;
            Wave waves[MAX_WAVES_PER_SIGNAL];
            memset(waves, 0, sizeof waves);
            for (int k = 0; k < wfc_count; k++) {
              if (!isalnum((unsigned char)wfcs[k])) return fail("'%c' is not a waveform character", wfcs[k]);
              waves[k].wfc = wfcs[k];
            }
            if (next() || expect_punct('{')) return -1;
            long last_time = -1;
            while (!is_punct('}')) {
              if (token.kind != TOK_QUOTE) return fail("expected a quoted event time, found '%s'", token.text);
              long time_ps = parse_time(token.text);
              if (time_ps < 0) return -1;
              if (time_ps <= last_time) return fail("event times must rise");
              if (time_ps >= table->period_ps && table->period_ps > 0) return fail("event at or past the period");
              last_time = time_ps;
              if (next()) return -1;
              /* one event for all characters, or one per character separated by / */
              char events[MAX_WAVES_PER_SIGNAL];
              int event_count = 0;
              for (;;) {
                if (token.kind != TOK_WORD || token.length != 1) return fail("expected an event, found '%s'", token.text);
                if (event_count == MAX_WAVES_PER_SIGNAL) return fail("too many events");
                events[event_count++] = token.text[0];
                if (next()) return -1;
                if (!is_punct('/')) break;
                if (next()) return -1;
              }
              if (event_count != 1 && event_count != wfc_count) {
                return fail("%d events for %d waveform characters", event_count, wfc_count);
              }
              for (int k = 0; k < wfc_count; k++) {
                Wave *wave = &waves[k];
                if (wave->count == MAX_EVENTS_PER_WAVE) return fail("too many events in one waveform");
                wave->time_ps[wave->count] = time_ps;
                wave->event[wave->count++] = events[event_count == 1 ? 0 : k];
              }
              if (expect_punct(';')) return -1;
            }
            if (next()) return -1;
            for (int m = 0; m < count; m++) {
              SignalWaves *own = &table->signals[members[m]];
              for (int k = 0; k < wfc_count; k++) {
                for (int e = 0; e < waves[k].count; e++) {
                  if (!valid_event(waves[k].event[e], signals[members[m]].dir)) {
                    return fail("event '%c' on %s signal '%s'", waves[k].event[e],
                                signals[members[m]].dir == DIR_IN ? "input" : "output", signals[members[m]].name);
                  }
                }
                for (int w = 0; w < own->count; w++) {
                  if (own->waves[w].wfc == waves[k].wfc) {
                    return fail("waveform '%c' of '%s' defined twice", waves[k].wfc, signals[members[m]].name);
                  }
                }
                if (own->count == MAX_WAVES_PER_SIGNAL) return fail("too many waveforms");
                own->waves[own->count++] = waves[k];
              }
            }
          }
          if (next()) return -1;
          free(target);
        }
        if (next()) return -1;
      } else {
        return fail("'%s' is not read in a WaveformTable", token.text);
      }
    }
    if (table->period_ps <= 0) return fail("waveform table '%s' has no Period", name);
    if (next()) return -1;
  }
  return next();
}

static int parse_scan_structures(void) {
  if (next() || expect_punct('{')) return -1;
  while (!is_punct('}')) {
    if (expect_word("ScanChain")) return -1;
    char *name = take_string("a scan chain");
    if (!name) return -1;
    chains = grow(chains, chain_count, sizeof *chains);
    Chain *chain = &chains[chain_count++];
    memset(chain, 0, sizeof *chain);
    chain->name = name;
    chain->length = chain->scan_in = chain->scan_out = chain->inversion = chain->clock = -1;
    chain->first_cell = cell_count;
    int cells_seen = 0;
    int listed = 0;
    if (expect_punct('{')) return -1;
    while (!is_punct('}')) {
      if (is_word("ScanLength")) {
        if (next()) return -1;
        if (token.kind != TOK_WORD || !isdigit((unsigned char)token.text[0])) return fail("ScanLength needs a number");
        chain->length = atoi(token.text);
        if (chain->length < 1) return fail("ScanLength below 1");
        if (next() || expect_punct(';')) return -1;
      } else if (is_word("ScanIn") || is_word("ScanOut") || is_word("ScanMasterClock")) {
        int which = is_word("ScanIn") ? 0 : is_word("ScanOut") ? 1 : 2;
        if (next()) return -1;
        char *signal_name = take_string("a signal");
        if (!signal_name) return -1;
        int index = find_signal(signal_name);
        if (index < 0) return fail("chain '%s' names the undeclared signal '%s'", name, signal_name);
        if (which == 0) {
          if (signals[index].dir != DIR_IN || signals[index].chain_in >= 0) return fail("bad ScanIn '%s'", signal_name);
          chain->scan_in = index;
          signals[index].chain_in = chain_count - 1;
        } else if (which == 1) {
          if (signals[index].dir != DIR_OUT || signals[index].chain_out >= 0) return fail("bad ScanOut '%s'", signal_name);
          chain->scan_out = index;
          signals[index].chain_out = chain_count - 1;
        } else {
          if (signals[index].dir != DIR_IN) return fail("ScanMasterClock '%s' is not an input", signal_name);
          chain->clock = index;
          signals[index].clock = 1;
        }
        free(signal_name);
        if (expect_punct(';')) return -1;
      } else if (is_word("ScanInversion")) {
        if (next()) return -1;
        if (!is_word("0") && !is_word("1")) return fail("ScanInversion must be 0 or 1");
        chain->inversion = token.text[0] - '0';
        if (next() || expect_punct(';')) return -1;
      } else if (is_word("ScanCells")) {
        if (cells_seen++) return fail("chain '%s' has two ScanCells lists", name);
        if (next()) return -1;
        int pending = 0;
        int count = 0;
        int capacity = 0;
        for (;;) {
          if (is_punct('!')) {
            if (pending) return fail("two ! in a row in chain '%s'", name);
            pending = 1;
            if (next()) return -1;
            continue;
          }
          if (is_punct(';')) break;
          if (token.kind != TOK_STRING) return fail("expected a quoted cell name in chain '%s', found '%s'", name, token.text);
          if (count == capacity) {
            capacity = capacity ? 2 * capacity : 1024;
            chain->flag = realloc(chain->flag, (size_t)capacity);
          }
          chain->flag[count++] = (unsigned char)pending;
          pending = 0;
          cell_names = grow(cell_names, cell_count, sizeof(char *));
          cell_names[cell_count++] = copy(token.text, token.length);
          if (next()) return -1;
        }
        chain->tail = pending;
        if (count == 0) return fail("chain '%s' lists no cell", name);
        if (next()) return -1;
        listed = count;
      } else {
        return fail("'%s' is not read in a ScanChain", token.text);
      }
    }
    if (next()) return -1;
    if (chain->length < 0 || !cells_seen || chain->scan_in < 0 || chain->scan_out < 0 || chain->inversion < 0 ||
        chain->clock < 0) {
      return fail("chain '%s' lacks ScanLength, ScanCells, ScanIn, ScanOut, ScanInversion or ScanMasterClock", name);
    }
    if (chain->length != listed) return fail("chain '%s': ScanLength %d against %d cells", name, chain->length, listed);
    int parity = chain->tail;
    for (int k = 0; k < chain->length; k++) parity ^= chain->flag[k];
    if (parity != chain->inversion) {
      return fail("chain '%s': ScanInversion %d but its ! marks give %d", name, chain->inversion, parity);
    }
    if (chain->length > longest_chain) longest_chain = chain->length;
  }
  return next();
}

/* STATEMENTS */
static int parse_assigns(Assign **assigns, int *count, int in_call) {
  if (expect_punct('{')) return -1;
  while (!is_punct('}')) {
    char *name = take_string("a signal or group");
    if (!name) return -1;
    Assign assign;
    memset(&assign, 0, sizeof assign);
    int index = find_signal(name);
    if (index < 0) {
      index = find_group(name);
      if (index < 0) return fail("'%s' is neither a signal nor a signal group", name);
      if (in_call) return fail("Call data for the group '%s'; only signals are read", name);
      assign.is_group = 1;
    }
    assign.target = index;
    free(name);
    if (expect_punct('=')) return -1;
    if (token.kind != TOK_WORD) return fail("expected waveform data, found '%s'", token.text);
    assign.data = copy(token.text, token.length);
    assign.length = token.length;
    if (next() || expect_punct(';')) return -1;
    int width = assign.is_group ? groups[assign.target].count : 1;
    if (!in_call && assign.length != width) {
      return fail("%d characters for %d signals", assign.length, width);
    }
    for (int k = 0; k < assign.length; k++) {
      char c = assign.data[k];
      if (!isalnum((unsigned char)c) && c != '#') return fail("'%c' is not read in vector data", c);
    }
    *assigns = grow(*assigns, *count, sizeof(Assign));
    (*assigns)[(*count)++] = assign;
  }
  return next();
}

static int parse_statements(Stmt **body, int *count, int in_procedure, int in_shift);

static int parse_statement(Stmt *stmt, int in_procedure, int in_shift) {
  memset(stmt, 0, sizeof *stmt);
  stmt->line = token.line;
  stmt->procedure = -1;
  if (token.kind == TOK_STRING) {
    stmt->label = copy(token.text, token.length);
    if (next() || expect_punct(':')) return -1;
  }
  if (is_word("W")) {
    if (in_shift) return fail("W inside Shift is not read");
    stmt->kind = STMT_W;
    if (next()) return -1;
    char *name = take_string("a waveform table");
    if (!name) return -1;
    stmt->table = find_table(name);
    if (stmt->table < 0) return fail("waveform table '%s' is not defined", name);
    free(name);
    return expect_punct(';');
  }
  if (is_word("V")) {
    stmt->kind = STMT_V;
    if (next()) return -1;
    return parse_assigns(&stmt->assigns, &stmt->assign_count, 0);
  }
  if (is_word("Shift")) {
    if (!in_procedure || in_shift) return fail("Shift is read only inside a procedure");
    stmt->kind = STMT_SHIFT;
    if (next() || expect_punct('{')) return -1;
    if (parse_statements(&stmt->body, &stmt->body_count, in_procedure, 1)) return -1;
    if (stmt->body_count != 1 || stmt->body[0].kind != STMT_V) return fail("Shift must hold exactly one V");
    return 0;
  }
  if (is_word("Call")) {
    if (in_procedure) return fail("Call inside a procedure is not read");
    stmt->kind = STMT_CALL;
    if (next()) return -1;
    char *name = take_string("a procedure");
    if (!name) return -1;
    stmt->procedure = find_procedure(name);
    if (stmt->procedure < 0) return fail("procedure '%s' is not defined", name);
    free(name);
    if (is_punct(';')) return next();
    return parse_assigns(&stmt->assigns, &stmt->assign_count, 1);
  }
  return fail("statement '%s' is not read", token.text);
}

static int parse_statements(Stmt **body, int *count, int in_procedure, int in_shift) {
  while (!is_punct('}')) {
    if (token.kind == TOK_END) return fail("block not closed");
    *body = grow(*body, *count, sizeof(Stmt));
    if (parse_statement(&(*body)[*count], in_procedure, in_shift)) return -1;
    (*count)++;
  }
  return next();
}

static int parse_procedures(void) {
  if (next() || expect_punct('{')) return -1;
  while (!is_punct('}')) {
    char *name = take_string("a procedure");
    if (!name) return -1;
    if (find_procedure(name) >= 0) return fail("procedure '%s' twice", name);
    procedures = grow(procedures, procedure_count, sizeof *procedures);
    Procedure *procedure = &procedures[procedure_count++];
    memset(procedure, 0, sizeof *procedure);
    procedure->name = name;
    if (expect_punct('{')) return -1;
    Stmt *body = NULL;
    int count = 0;
    if (parse_statements(&body, &count, 1, 0)) return -1;
    procedure = &procedures[procedure_count - 1];
    procedure->body = body;
    procedure->body_count = count;
    int shifts = 0;
    for (int k = 0; k < count; k++) {
      if (body[k].label) return fail("labels inside procedure '%s' are not read", name);
      if (body[k].kind == STMT_SHIFT) shifts++;
      if (body[k].kind == STMT_V && k > 0) {
        for (int a = 0; a < body[k].assign_count; a++) {
          if (strchr(body[k].assigns[a].data, '#')) return fail("# outside Shift in procedure '%s'", name);
        }
      }
    }
    if (count && body[0].kind == STMT_V) {
      for (int a = 0; a < body[0].assign_count; a++) {
        if (strchr(body[0].assigns[a].data, '#')) return fail("# outside Shift in procedure '%s'", name);
      }
    }
    if (shifts > 1) return fail("procedure '%s' holds more than one Shift", name);
    procedure->shifts = shifts;
  }
  return next();
}

static int parse_burst(void) {
  if (next()) return -1;
  char *name = take_string("a pattern burst");
  if (!name) return -1;
  free(name);
  if (expect_punct('{') || expect_word("PatList") || expect_punct('{')) return -1;
  char *pattern = take_string("a pattern");
  if (!pattern) return -1;
  free(pattern);
  if (expect_punct(';') || expect_punct('}') || expect_punct('}')) return -1;
  burst_seen++;
  return 0;
}

static int parse_exec(void) {
  if (next() || expect_punct('{') || expect_word("PatternBurst")) return -1;
  char *name = take_string("a pattern burst");
  if (!name) return -1;
  free(name);
  if (expect_punct(';') || expect_punct('}')) return -1;
  exec_seen++;
  return 0;
}

static int parse_pattern(void) {
  if (pattern_seen++) return fail("a second Pattern block is not read");
  if (next()) return -1;
  char *name = take_string("a pattern");
  if (!name) return -1;
  free(name);
  if (expect_punct('{')) return -1;
  return parse_statements(&pattern_body, &pattern_body_count, 0, 0);
}

/* PATTERN LABELS */
static int index_labels(void) {
  int expected = 0;
  int end_seen = 0;
  for (int k = 0; k < pattern_body_count; k++) {
    Stmt *stmt = &pattern_body[k];
    if (!stmt->label) continue;
    token.line = stmt->line;
    if (strncmp(stmt->label, "pattern ", 8) == 0) {
      char *end;
      long number = strtol(stmt->label + 8, &end, 10);
      if (*end || end == stmt->label + 8) return fail("label '%s' has no pattern number", stmt->label);
      if (number != expected) return fail("label '%s' where pattern %d was due", stmt->label, expected);
      if (end_seen) return fail("label '%s' after \"end\"", stmt->label);
      expected++;
      labels = grow(labels, label_count, sizeof *labels);
      PatternLabel *label = &labels[label_count++];
      label->number = (int)number;
      label->start = k;
      label->end = pattern_body_count;
      label->load = -1;
      if (label_count > 1) labels[label_count - 2].end = k;
    } else if (strcmp(stmt->label, "end") == 0) {
      if (end_seen++) return fail("two \"end\" labels");
      if (label_count) labels[label_count - 1].end = k;
    } else if (strcmp(stmt->label, "setup") != 0) {
      return fail("label '%s' is not read", stmt->label);
    }
  }
  if (!label_count) return fail("no \"pattern N\" label");
  if (!end_seen) return fail("no \"end\" label");
  for (int p = 0; p < label_count; p++) {
    PatternLabel *label = &labels[p];
    for (int k = label->start; k < label->end; k++) {
      Stmt *stmt = &pattern_body[k];
      if (stmt->kind == STMT_CALL && procedures[stmt->procedure].shifts) {
        if (label->load < 0) label->load = k;
        else {
          token.line = stmt->line;
          return fail("pattern %d calls a scan procedure twice", label->number);
        }
      }
    }
    if (label->load < 0) {
      token.line = pattern_body[label->start].line;
      return fail("pattern %d has no load", label->number);
    }
    label->capture = label->load + 1 < label->end;
  }
  return 0;
}

/* Call data must fit the chains, and every signal with data must be a scan port. */
static int check_calls(void) {
  for (int k = 0; k < pattern_body_count; k++) {
    Stmt *stmt = &pattern_body[k];
    if (stmt->kind != STMT_CALL) continue;
    token.line = stmt->line;
    for (int a = 0; a < stmt->assign_count; a++) {
      Assign *assign = &stmt->assigns[a];
      Signal *signal = &signals[assign->target];
      int chain = signal->dir == DIR_IN ? signal->chain_in : signal->chain_out;
      if (chain < 0) return fail("Call data for '%s', which is no chain's ScanIn or ScanOut", signal->name);
      if (!procedures[stmt->procedure].shifts) return fail("Call of '%s' without Shift has data", procedures[stmt->procedure].name);
      if (assign->length != chains[chain].length) {
        return fail("'%s' has %d characters for chain '%s' of %d cells", signal->name, assign->length,
                    chains[chain].name, chains[chain].length);
      }
      for (int b = 0; b < a; b++) {
        if (stmt->assigns[b].target == assign->target) return fail("'%s' given twice in one Call", signal->name);
      }
      const char *allowed = signal->dir == DIR_IN ? "01" : "LHX";
      for (int c = 0; c < assign->length; c++) {
        if (!strchr(allowed, assign->data[c])) {
          return fail("'%c' at character %d of '%s' is not one of %s", assign->data[c], c, signal->name, allowed);
        }
      }
    }
  }
  return 0;
}

static void clear_all(void) {
  /* a second read starts from nothing; the old file's memory is not reclaimed */
  signals = NULL; signal_count = 0;
  groups = NULL; group_count = 0;
  tables = NULL; table_count = 0;
  chains = NULL; chain_count = 0;
  cell_names = NULL; cell_count = 0;
  procedures = NULL; procedure_count = 0;
  pattern_body = NULL; pattern_body_count = 0;
  labels = NULL; label_count = 0;
  burst_seen = exec_seen = pattern_seen = 0;
  longest_chain = 0;
  error_text[0] = 0;
}

int stil_read(const char *path) {
  clear_all();
  snprintf(file_name, sizeof file_name, "%s", path);
  FILE *file = fopen(path, "rb");
  token.line = 0;
  line_number = 1;
  if (!file) {
    snprintf(error_text, sizeof error_text, "%s: cannot open: %s", path, strerror(errno));
    return -1;
  }
  fseek(file, 0, SEEK_END);
  text_length = ftell(file);
  fseek(file, 0, SEEK_SET);
  text = malloc((size_t)text_length + 1);
  if ((long)fread(text, 1, (size_t)text_length, file) != text_length) {
    fclose(file);
    snprintf(error_text, sizeof error_text, "%s: short read", path);
    return -1;
  }
  fclose(file);
  text[text_length] = 0;
  for (long k = 0; k < text_length; k++) {
    if ((unsigned char)text[k] > 126 || ((unsigned char)text[k] < 32 && !isspace((unsigned char)text[k]))) {
      snprintf(error_text, sizeof error_text, "%s: byte %ld is not plain ASCII", path, k);
      return -1;
    }
  }
  cursor = 0;

  if (next()) return -1;
  if (expect_word("STIL")) return -1;
  if (!is_word("1.0")) return fail("STIL version '%s'; 1.0 is read", token.text);
  if (next() || expect_punct(';')) return -1;
  while (token.kind != TOK_END) {
    int status;
    if (is_word("Header")) status = parse_header();
    else if (is_word("Signals")) status = parse_signals();
    else if (is_word("SignalGroups")) status = parse_groups();
    else if (is_word("Timing")) status = parse_timing();
    else if (is_word("ScanStructures")) status = parse_scan_structures();
    else if (is_word("Procedures")) status = parse_procedures();
    else if (is_word("PatternBurst")) status = parse_burst();
    else if (is_word("PatternExec")) status = parse_exec();
    else if (is_word("Pattern")) status = parse_pattern();
    else status = fail("block '%s' is not read", token.text);
    if (status) return -1;
  }
  token.line = line_number;
  if (!signal_count || !table_count || !chain_count || !procedure_count || !pattern_seen || burst_seen != 1 ||
      exec_seen != 1) {
    return fail("Signals, Timing, ScanStructures, Procedures, PatternBurst, PatternExec or Pattern is missing");
  }
  for (int s = 0; s < signal_count; s++) {
    if (signals[s].dir == DIR_IN && strncmp(signals[s].name, "scan_in[", 8) == 0 && signals[s].chain_in < 0) {
      return fail("'%s' is the ScanIn of no chain", signals[s].name);
    }
  }
  if (index_labels() || check_calls()) return -1;
  return 0;
}

const char *stil_error(void) { return error_text; }

/* QUERIES */
int stil_signal_count(void) { return signal_count; }
const char *stil_signal_name(int index) { return index >= 0 && index < signal_count ? signals[index].name : ""; }
int stil_signal_output(int index) { return index >= 0 && index < signal_count && signals[index].dir == DIR_OUT; }
int stil_signal_clock(int index) { return index >= 0 && index < signal_count && signals[index].clock; }
int stil_chain_count(void) { return chain_count; }
const char *stil_chain_name(int chain) { return chain >= 0 && chain < chain_count ? chains[chain].name : ""; }
int stil_chain_length(int chain) { return chain >= 0 && chain < chain_count ? chains[chain].length : 0; }
int stil_chain_first_cell(int chain) { return chain >= 0 && chain < chain_count ? chains[chain].first_cell : 0; }
int stil_chain_scan_out(int chain) { return chain >= 0 && chain < chain_count ? chains[chain].scan_out : -1; }
int stil_cell_count(void) { return cell_count; }
const char *stil_cell_name(int cell) { return cell >= 0 && cell < cell_count ? cell_names[cell] : ""; }
int stil_pattern_count(void) { return label_count; }
int stil_pattern_number(int pattern) { return pattern >= 0 && pattern < label_count ? labels[pattern].number : -1; }
int stil_pattern_capture(int pattern) { return pattern >= 0 && pattern < label_count ? labels[pattern].capture : 0; }
int stil_longest_chain(void) { return longest_chain; }

int stil_cell_chain(int cell) {
  for (int c = 0; c < chain_count; c++)
    if (cell >= chains[c].first_cell && cell < chains[c].first_cell + chains[c].length) return c;
  return -1;
}

static const char *call_data(const Stmt *stmt, int signal) {
  for (int a = 0; a < stmt->assign_count; a++)
    if (stmt->assigns[a].target == signal) return stmt->assigns[a].data;
  return NULL;
}

/* The QN that each cell holds after pattern's load ('0' or '1'), in cell order. */
static char *load_text;
const char *stil_load_string(int pattern) {
  if (pattern < 0 || pattern >= label_count) return "";
  const Stmt *call = &pattern_body[labels[pattern].load];
  load_text = realloc(load_text, (size_t)cell_count + 1);
  for (int c = 0; c < chain_count; c++) {
    const Chain *chain = &chains[c];
    const char *data = call_data(call, chain->scan_in);
    int parity = 0;
    for (int j = 0; j < chain->length; j++) {
      parity ^= chain->flag[j];
      int bit = data ? data[chain->length - 1 - j] - '0' : 0;
      load_text[chain->first_cell + j] = (char)('0' + (bit ^ parity));
    }
  }
  load_text[cell_count] = 0;
  return load_text;
}

/* The QN that each cell must hold after pattern's capture ('0', '1' or 'X'), in cell order, from the
   scan_out data of the next load. */
static char *expect_text;
const char *stil_expect_string(int pattern) {
  if (pattern < 0 || pattern >= label_count) return "";
  const Stmt *call = NULL;
  int limit = pattern + 1 < label_count ? labels[pattern + 1].end : pattern_body_count;
  for (int k = labels[pattern].end; k < limit && !call; k++) {
    if (pattern_body[k].kind == STMT_CALL && procedures[pattern_body[k].procedure].shifts) call = &pattern_body[k];
  }
  if (!call) {
    token.line = pattern_body[labels[pattern].start].line;
    fail("pattern %d is not unloaded by a later scan procedure call", labels[pattern].number);
    return "";
  }
  expect_text = realloc(expect_text, (size_t)cell_count + 1);
  for (int c = 0; c < chain_count; c++) {
    const Chain *chain = &chains[c];
    const char *data = call_data(call, chain->scan_out);
    int parity = chain->tail;
    for (int j = chain->length - 1; j >= 0; j--) {
      char strobe = data ? data[chain->length - 1 - j] : 'X';
      char value = 'X';
      if (strobe != 'X') value = (char)('0' + ((strobe == 'H') ^ parity));
      expect_text[chain->first_cell + j] = value;
      parity ^= chain->flag[j];
    }
  }
  expect_text[cell_count] = 0;
  return expect_text;
}

/* PLAYER */
/* A cycle is one V with the table in force. Inputs keep their waveform character until a later V
   changes it; an output is strobed only in the V that gives it a character. A procedure starts
   from its caller's characters and table, and the caller's are restored when it returns, as
   IEEE 1450 gives procedures a context of their own. */
typedef struct {
  long time_ps;
  int signal;
  char event;
  int position; /* shift iteration of a strobe, else -1 */
} Event;

static struct {
  int active;
  int parallel;
  int phase;
  int table;
  char *input_wfc;    /* per signal; 0 while never set */
  char *output_wfc;
  char *saved_wfc;    /* the caller's input characters during a procedure */
  int saved_table;
  /* where the player stands */
  int first, limit;   /* pattern statements [first, limit) */
  int index;
  int in_call;        /* statement index of the Call being played, or -1 */
  int proc_index;
  int shift_iteration;
  int shift_count;
  int parallel_call;  /* the load Call whose data is replaced, or -1 */
  int suppress_data;
  int stage;
  int parallel_pattern;
  int preload_skip;
  int load_pulses;
  int loaded_pattern, unloading_pattern;
  int current_pattern;
  int release_cycle;
  /* the cycle */
  Event events[MAX_CYCLE_EVENTS];
  int event_count;
  long period_ps;
  int shift_position;
} play;

static int label_of_statement(int index) {
  int result = -1;
  for (int p = 0; p < label_count; p++)
    if (labels[p].start <= index) result = p;
  return result;
}

static int compare_events(const void *a, const void *b) {
  const Event *x = a, *y = b;
  if (x->time_ps != y->time_ps) return x->time_ps < y->time_ps ? -1 : 1;
  return x->signal - y->signal;
}

static void set_wfc(int signal, char wfc) {
  if (signals[signal].dir == DIR_IN) play.input_wfc[signal] = wfc;
  else play.output_wfc[signal] = wfc;
}

/* The shift data character of a signal at the current iteration. */
static char shift_char(const Stmt *call, int signal) {
  const Signal *s = &signals[signal];
  int chain = s->dir == DIR_IN ? s->chain_in : s->chain_out;
  const char *data = (call && !play.suppress_data) ? call_data(call, signal) : NULL;
  int iteration = play.shift_iteration;
  if (s->dir == DIR_IN) {
    int length = chain >= 0 ? chains[chain].length : 0;
    int lead = play.shift_count - length;
    if (!data || iteration < lead) return '0';
    return data[iteration - lead];
  }
  if (!data || chain < 0 || iteration >= chains[chain].length) return 'X';
  return data[iteration];
}

static int apply_v(const Stmt *stmt, const Stmt *call) {
  for (int a = 0; a < stmt->assign_count; a++) {
    const Assign *assign = &stmt->assigns[a];
    const int *members;
    int count, single;
    if (assign->is_group) {
      members = groups[assign->target].members;
      count = groups[assign->target].count;
    } else {
      single = assign->target;
      members = &single;
      count = 1;
    }
    for (int m = 0; m < count; m++) {
      char wfc = assign->data[m];
      if (wfc == '#') {
        if (!call) {
          token.line = stmt->line;
          return fail("# outside a Call");
        }
        const Signal *s = &signals[members[m]];
        if ((s->dir == DIR_IN ? s->chain_in : s->chain_out) < 0) {
          token.line = stmt->line;
          return fail("# for '%s', which is no chain's ScanIn or ScanOut", s->name);
        }
        wfc = shift_char(call, members[m]);
      }
      set_wfc(members[m], wfc);
    }
  }
  return 0;
}

static const Wave *wave_of(int signal, char wfc) {
  const SignalWaves *own = &tables[play.table].signals[signal];
  for (int w = 0; w < own->count; w++)
    if (own->waves[w].wfc == wfc) return &own->waves[w];
  return NULL;
}

/* Protocol of one vector: scan_en and test_mode never change while a clock pulses, and a capture
   pulses one clock alone. */
static char previous_scan_en, previous_test_mode;
static int check_protocol(int line) {
  int scan_en = find_signal("scan_en"), test_mode = find_signal("test_mode");
  int pulses = 0;
  for (int s = 0; s < signal_count; s++) {
    if (!signals[s].clock || !play.input_wfc[s]) continue;
    const Wave *wave = wave_of(s, play.input_wfc[s]);
    for (int e = 0; wave && e < wave->count; e++) {
      if (wave->event[e] == 'U') {
        pulses++;
        break;
      }
    }
  }
  char en = scan_en >= 0 ? play.input_wfc[scan_en] : 0;
  char mode = test_mode >= 0 ? play.input_wfc[test_mode] : 0;
  token.line = line;
  if (pulses && (en != previous_scan_en || mode != previous_test_mode)) {
    return fail("scan_en or test_mode changes in a vector that pulses a clock");
  }
  if (pulses > 1 && en == '0') return fail("a capture vector pulses more than one clock");
  previous_scan_en = en;
  previous_test_mode = mode;
  return 0;
}

static int build_cycle(const Stmt *stmt) {
  play.event_count = 0;
  play.period_ps = tables[play.table].period_ps;
  if (check_protocol(stmt->line)) return -1;
  for (int s = 0; s < signal_count; s++) {
    char wfc = signals[s].dir == DIR_IN ? play.input_wfc[s] : play.output_wfc[s];
    if (!wfc) continue;
    const Wave *wave = wave_of(s, wfc);
    if (!wave) {
      token.line = stmt->line;
      return fail("no waveform '%c' for '%s' in table '%s'", wfc, signals[s].name, tables[play.table].name);
    }
    for (int e = 0; e < wave->count; e++) {
      if (play.event_count == MAX_CYCLE_EVENTS) return fail("too many events in one cycle");
      Event *event = &play.events[play.event_count++];
      event->time_ps = wave->time_ps[e];
      event->signal = s;
      event->event = wave->event[e];
      event->position = (signals[s].dir == DIR_OUT) ? play.shift_position : -1;
    }
  }
  qsort(play.events, (size_t)play.event_count, sizeof(Event), compare_events);
  for (int s = 0; s < signal_count; s++)
    if (signals[s].dir == DIR_OUT) play.output_wfc[s] = 0;
  return 0;
}

/* Steps the player to the next V. Returns 1 with a cycle, 0 at the end, -1 on an error. */
static void start_call(int index) {
  Stmt *stmt = &pattern_body[index];
  if (procedures[stmt->procedure].shifts) {
    int label = label_of_statement(index);
    play.unloading_pattern = play.loaded_pattern;
    play.loaded_pattern = label >= 0 ? labels[label].number : -1;
  }
  play.in_call = index;
  play.proc_index = 0;
  play.shift_iteration = -1;
  memcpy(play.saved_wfc, play.input_wfc, (size_t)signal_count);
  play.saved_table = play.table;
}

static int step(int dry) {
  for (;;) {
    if (play.in_call >= 0) {
      Stmt *call = &pattern_body[play.in_call];
      Procedure *procedure = &procedures[call->procedure];
      if (play.proc_index >= procedure->body_count) {
        memcpy(play.input_wfc, play.saved_wfc, (size_t)signal_count);
        play.table = play.saved_table;
        play.in_call = -1;
        play.index++;
        continue;
      }
      Stmt *stmt = &procedure->body[play.proc_index];
      if (stmt->kind == STMT_W) {
        play.table = stmt->table;
        play.proc_index++;
        continue;
      }
      if (stmt->kind == STMT_V) {
        play.proc_index++;
        play.shift_position = -1;
        play.release_cycle = 0;
        if (apply_v(stmt, NULL)) return -1;
        if (dry) continue;
        if (build_cycle(stmt)) return -1;
        return 1;
      }
      /* Shift */
      int parallel = play.in_call == play.parallel_call;
      if (play.shift_iteration < 0) {
        play.shift_count = parallel ? play.load_pulses : longest_chain;
        play.shift_iteration = 0;
        if (dry) play.shift_iteration = play.shift_count - 1;
      }
      if (play.shift_iteration >= play.shift_count) {
        play.shift_iteration = -1;
        play.proc_index++;
        continue;
      }
      play.suppress_data = parallel;
      play.shift_position = play.shift_iteration;
      int status = apply_v(&stmt->body[0], call);
      play.suppress_data = 0;
      if (status) return -1;
      play.release_cycle = parallel && play.shift_iteration == play.shift_count - 1;
      play.shift_iteration++;
      if (dry) continue;
      if (build_cycle(&stmt->body[0])) return -1;
      return 1;
    }
    if (play.index >= play.limit) return 0;
    Stmt *stmt = &pattern_body[play.index];
    int label = label_of_statement(play.index);
    play.current_pattern = label >= 0 ? labels[label].number : -1;
    if (stmt->kind == STMT_W) {
      play.table = stmt->table;
      play.index++;
      continue;
    }
    if (stmt->kind == STMT_V) {
      play.index++;
      play.shift_position = -1;
      play.release_cycle = 0;
      if (apply_v(stmt, NULL)) return -1;
      if (dry) continue;
      if (build_cycle(stmt)) return -1;
      return 1;
    }
    start_call(play.index);
  }
}

static void reset_player(void) {
  free(play.input_wfc);
  free(play.output_wfc);
  free(play.saved_wfc);
  memset(&play, 0, sizeof play);
  play.input_wfc = calloc((size_t)signal_count, 1);
  play.output_wfc = calloc((size_t)signal_count, 1);
  play.saved_wfc = calloc((size_t)signal_count, 1);
  play.in_call = -1;
  play.table = -1;
  play.loaded_pattern = play.unloading_pattern = -1;
  play.parallel_call = -1;
  previous_scan_en = previous_test_mode = 0;
}

/* Plays the statements before index without cycles, to take their waveform characters. */
static int settle_to(int index) {
  play.first = 0;
  play.index = 0;
  play.limit = index;
  int status;
  while ((status = step(1)) == 1) {
  }
  if (status < 0) return -1;
  memset(play.output_wfc, 0, (size_t)signal_count);
  int scan_en = find_signal("scan_en"), test_mode = find_signal("test_mode");
  previous_scan_en = scan_en >= 0 ? play.input_wfc[scan_en] : 0;
  previous_test_mode = test_mode >= 0 ? play.input_wfc[test_mode] : 0;
  return 0;
}

/* Serial: every statement from the start to the end of the load that unloads pattern last. */
int stil_begin_serial(int last) {
  if (error_text[0]) return -1;
  reset_player();
  int p;
  for (p = 0; p < label_count && labels[p].number != last; p++) {
  }
  if (p == label_count) return fail("no pattern %d to play", last);
  int limit = pattern_body_count;
  int found = 0;
  int stop = p + 1 < label_count ? labels[p + 1].end : pattern_body_count;
  for (int k = labels[p].end; k < stop; k++) {
    if (pattern_body[k].kind == STMT_CALL && procedures[pattern_body[k].procedure].shifts) {
      limit = k + 1;
      found = 1;
      break;
    }
  }
  if (!found) return fail("pattern %d is not unloaded", last);
  play.phase = PHASE_SERIAL;
  play.index = 0;
  play.limit = limit;
  play.active = 1;
  return 0;
}

/* Parallel: pattern's statements with its load replaced by load_pulses shift cycles without data,
   then its capture, then the statements of the next pattern before its load. */
int stil_begin_parallel(int pattern, int skip_preload, int load_pulses) {
  if (error_text[0]) return -1;
  if (pattern < 0 || pattern >= label_count) return fail("no pattern index %d", pattern);
  if (load_pulses < 1) return fail("a parallel load needs a clock pulse");
  PatternLabel *label = &labels[pattern];
  int continues = play.active && play.parallel && play.parallel_pattern == pattern - 1 && play.stage == 4;
  if (!skip_preload || !continues) {
    reset_player();
    if (settle_to(label->start)) return -1;
    play.index = label->start;
  } else {
    play.index = label->load;
  }
  play.parallel_pattern = pattern;
  play.load_pulses = load_pulses;
  play.parallel_call = label->load;
  play.stage = continues && skip_preload ? 1 : 0;
  play.in_call = -1;
  play.active = 1;
  play.parallel = 1;
  return 0;
}

static int parallel_step(void) {
  PatternLabel *label = &labels[play.parallel_pattern];
  for (;;) {
    if (play.stage == 0) {
      play.limit = label->load;
      play.phase = PHASE_PRELOAD;
      int status = step(0);
      if (status) return status;
      play.stage = 1;
      play.index = label->load;
    }
    if (play.stage == 1) {
      play.limit = label->load + 1;
      play.phase = PHASE_LOAD;
      int status = step(0);
      if (status) return status;
      play.stage = 2;
      play.index = label->load + 1;
    }
    if (play.stage == 2) {
      play.limit = label->end;
      play.phase = PHASE_CAPTURE;
      int status = step(0);
      if (status) return status;
      play.stage = 3;
      play.index = label->end;
    }
    if (play.stage == 3) {
      int next_load = pattern_body_count;
      if (play.parallel_pattern + 1 < label_count) next_load = labels[play.parallel_pattern + 1].load;
      else {
        for (int k = label->end; k < pattern_body_count; k++) {
          if (pattern_body[k].kind == STMT_CALL && procedures[pattern_body[k].procedure].shifts) {
            next_load = k;
            break;
          }
        }
      }
      play.limit = next_load;
      play.phase = PHASE_NEXT;
      int status = step(0);
      if (status) return status;
      play.stage = 4;
    }
    return 0;
  }
}

int stil_next_cycle(void) {
  if (!play.active) return fail("no play begun");
  if (!play.parallel) return step(0);
  return parallel_step();
}

int stil_cycle_phase(void) { return play.phase; }
int stil_cycle_release(void) { return play.release_cycle; }
long long stil_cycle_period_ps(void) { return play.period_ps; }
int stil_event_count(void) { return play.event_count; }
int stil_cycle_pattern(void) { return play.current_pattern; }
int stil_cycle_unload_pattern(void) { return play.unloading_pattern; }

/* time in ps << 24 | signal << 8 | event character */
long long stil_event(int index) {
  if (index < 0 || index >= play.event_count) return -1;
  const Event *event = &play.events[index];
  return ((long long)event->time_ps << 24) | ((long long)event->signal << 8) | (unsigned char)event->event;
}

/* The cell behind a strobe of the current cycle: "pattern P chain C cell NAME". */
static char where_text[4096];
const char *stil_strobe_where(int index) {
  if (index < 0 || index >= play.event_count) return "";
  const Event *event = &play.events[index];
  int chain = signals[event->signal].chain_out;
  if (chain < 0 || event->position < 0 || event->position >= chains[chain].length) {
    snprintf(where_text, sizeof where_text, "pattern %d signal %s outside a shift", play.current_pattern,
             signals[event->signal].name);
    return where_text;
  }
  int cell = chains[chain].first_cell + chains[chain].length - 1 - event->position;
  snprintf(where_text, sizeof where_text, "pattern %d chain %s cell %s", play.unloading_pattern, chains[chain].name,
           cell_names[cell]);
  return where_text;
}
