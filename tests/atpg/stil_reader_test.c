/* Unit test of the STIL reader: one good file read and played, and each bad copy refused with its own message. */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

int stil_read(const char *path);
const char *stil_error(void);
int stil_cell_count(void);
int stil_pattern_count(void);
int stil_begin_serial(int last);
int stil_begin_parallel(int pattern, int skip_preload, int load_pulses);
int stil_next_cycle(void);
int stil_event_count(void);
long long stil_event(int index);
const char *stil_load_string(int pattern);
const char *stil_expect_string(int pattern);

/* GOOD FILE */
/* Two chains of two cells; pattern 1 loads 01 and 10 and expects the capture's response. */
static const char *good =
    "STIL 1.0;\n"
    "Header { Title \"reader test\"; Ann {* free text, with a ; and a } *} }\n"
    "Signals {\n"
    "    \"clk\" In; \"rst_n\" In; \"scan_en\" In; \"test_mode\" In;\n"
    "    \"scan_in[0]\" In { ScanIn; } \"scan_in[1]\" In { ScanIn; }\n"
    "    \"scan_out[0]\" Out { ScanOut; } \"scan_out[1]\" Out { ScanOut; }\n"
    "}\n"
    "SignalGroups { \"_clocks\" = '\"clk\"'; \"_si\" = '\"scan_in[0]\" + \"scan_in[1]\"';\n"
    "    \"_so\" = '\"scan_out[0]\" + \"scan_out[1]\"'; }\n"
    "Timing { WaveformTable \"_wft_\" { Period '10ns'; Waveforms {\n"
    "    \"clk\" { 0 { '0ns' D; } } \"clk\" { P { '0ns' D; '5ns' U; '8ns' D; } }\n"
    "    \"rst_n\" { 01 { '0ns' D/U; } } \"scan_en\" { 01 { '0ns' D/U; } } \"test_mode\" { 01 { '0ns' D/U; } }\n"
    "    \"_si\" { 01 { '0ns' D/U; } }\n"
    "    \"_so\" { LHX { '0ns' X; '3ns' L/H/X; } }\n"
    "} } }\n"
    "ScanStructures {\n"
    "    ScanChain \"chain0\" { ScanLength 2; ScanIn \"scan_in[0]\"; ScanOut \"scan_out[0]\"; ScanInversion 0;\n"
    "        ScanMasterClock \"clk\"; ScanCells ! \"a\" ! \"b\" ; }\n"
    "    ScanChain \"chain1\" { ScanLength 2; ScanIn \"scan_in[1]\"; ScanOut \"scan_out[1]\"; ScanInversion 1;\n"
    "        ScanMasterClock \"clk\"; ScanCells ! \"c\" ! \"d\" ! ; }\n"
    "}\n"
    "Procedures {\n"
    "    \"load_unload\" { W \"_wft_\"; V { \"_clocks\" = 0; \"scan_en\" = 1; \"test_mode\" = 1; }\n"
    "        Shift { V { \"_si\" = ##; \"_so\" = ##; \"_clocks\" = P; } } }\n"
    "    \"capture_clk\" { W \"_wft_\"; V { \"_clocks\" = 0; \"scan_en\" = 0; \"test_mode\" = 0; }\n"
    "        V { \"_clocks\" = P; } V { \"_clocks\" = 0; \"scan_en\" = 1; \"test_mode\" = 1; } }\n"
    "}\n"
    "PatternBurst \"_burst_\" { PatList { \"_pattern_\"; } }\n"
    "PatternExec { PatternBurst \"_burst_\"; }\n"
    "Pattern \"_pattern_\" {\n"
    "    W \"_wft_\";\n"
    "    \"setup\": V { \"_clocks\" = 0; \"scan_en\" = 1; \"test_mode\" = 1; \"rst_n\" = 1; }\n"
    "    \"pattern 0\": Ann {* chain test *} V { \"rst_n\" = 1; }\n"
    "        Call \"load_unload\" { \"scan_in[0]\" = 01; \"scan_in[1]\" = 10; }\n"
    "    \"pattern 1\": V { \"rst_n\" = 0; } // a comment\n"
    "        Call \"load_unload\" { \"scan_in[0]\" = 01;\n"
    "            \"scan_out[0]\" = LH; \"scan_in[1]\"\n"
    "            = 10; \"scan_out[1]\" = LH; }\n"
    "        Call \"capture_clk\";\n"
    "    \"end\": Call \"load_unload\" { \"scan_out[0]\" = XH; \"scan_out[1]\" = HX; }\n"
    "}\n";

/* BAD COPIES */
/* Each replaces the first occurrence of a piece of the good file. */
static const struct {
  const char *from, *to, *message;
  int at_play;
} bad[] = {
    {"PatternExec", "Foo { } PatternExec", "block 'Foo' is not read", 0},
    {"Call \"capture_clk\";", "Loop 2 { Call \"capture_clk\"; }", "statement 'Loop' is not read", 0},
    {"ScanInversion 0", "ScanInversion 1", "ScanInversion 1 but its ! marks give 0", 0},
    {"ScanLength 2; ScanIn \"scan_in[0]\"", "ScanLength 3; ScanIn \"scan_in[0]\"", "ScanLength 3 against 2 cells", 0},
    {"\"scan_in[0]\" = 01;\n", "\"scan_in[0]\" = 02;\n", "'2' at character 1 of 'scan_in[0]' is not one of 01", 0},
    {"\"scan_out[0]\" = LH;", "\"scan_out[0]\" = LHL;", "has 3 characters for chain 'chain0' of 2 cells", 0},
    {"\"end\": ", "", "no \"end\" label", 0},
    {"\"pattern 1\"", "\"pattern 2\"", "label 'pattern 2' where pattern 1 was due", 0},
    {"Ann {* chain test *}", "Ann {* chain test ", "Ann {* not closed by *}", 0},
    {"\"scan_in[0]\" + \"scan_in[1]\"", "\"scan_in[0]\" + \"scan_in[2]\"", "undeclared signal 'scan_in[2]'", 0},
    {"Shift { V { \"_si\" = ##; \"_so\" = ##; \"_clocks\" = P; } }",
     "Shift { V { \"_si\" = ##; \"_clocks\" = P; } V { \"_clocks\" = 0; } }", "Shift must hold exactly one V", 0},
    {"'8ns' D;", "'12ns' D;", "event at or past the period", 0},
    {"V { \"rst_n\" = 0; }", "V { \"rst_n\" = Z; }", "no waveform 'Z' for 'rst_n'", 1},
    {"\"scan_out[1]\" = LH; }", "\"scan_out[1]\" = LH; \"rst_n\" = 1; }", "Call data for 'rst_n'", 0},
    {"STIL 1.0;", "STIL 2.0;", "STIL version '2.0'", 0},
    {"V { \"_clocks\" = P; }", "V { \"_clocks\" = P; \"scan_en\" = 1; }",
     "scan_en or test_mode changes in a vector that pulses a clock", 1},
    {"Title \"reader test\";", "Title \"reader test\"; Date \"today\";", "'Date' is not read in Header", 0},
};

static int write_file(const char *path, const char *text) {
  FILE *file = fopen(path, "w");
  if (!file) return -1;
  fputs(text, file);
  return fclose(file);
}

static char *replaced(const char *from, const char *to) {
  const char *at = strstr(good, from);
  if (!at) return NULL;
  size_t size = strlen(good) - strlen(from) + strlen(to) + 1;
  char *text = malloc(size);
  memcpy(text, good, (size_t)(at - good));
  strcpy(text + (at - good), to);
  strcat(text, at + strlen(from));
  return text;
}

/* Plays the whole file serially; returns the cycle count, or -1 on an error. */
static int play_all(int *compares) {
  if (stil_begin_serial(1)) return -1;
  int cycles = 0, status;
  *compares = 0;
  while ((status = stil_next_cycle()) == 1) {
    cycles++;
    for (int e = 0; e < stil_event_count(); e++) {
      char kind = (char)(stil_event(e) & 0xff);
      if (kind == 'L' || kind == 'H') (*compares)++;
    }
  }
  return status < 0 ? -1 : cycles;
}

int main(int argc, char **argv) {
  const char *folder = argc > 1 ? argv[1] : ".";
  char path[4096];
  int failed = 0;

  /* The good file: setup 1 cycle, pattern 0 1 + 3, pattern 1 1 + 3 + 3, its unload 3. */
  snprintf(path, sizeof path, "%s/good.stil", folder);
  if (write_file(path, good) || stil_read(path)) {
    printf("STIL READER FAIL: the good file: %s\n", stil_error());
    return 1;
  }
  int compares;
  int cycles = play_all(&compares);
  const char *loads = stil_load_string(1);
  char load_copy[16];
  snprintf(load_copy, sizeof load_copy, "%s", loads);
  const char *expects = stil_expect_string(1);
  printf("good file: %d cells, %d patterns, %d cycles, %d strobes, loads %s, expected %s\n", stil_cell_count(),
         stil_pattern_count(), cycles, compares, load_copy, expects);
  /* Cell j holds load character L-1-j through the marks up to it: chain0 01 gives a=0 b=0, chain1
     10 gives c=1 d=1. Strobe k shows cell L-1-k through the marks after it: chain0 XH gives b=X
     a=0, chain1 HX gives d=0 (trailing mark) c=X. */
  if (stil_cell_count() != 4 || stil_pattern_count() != 2 || cycles != 15 || compares != 6 ||
      strcmp(load_copy, "0011") != 0 || strcmp(expects, "0XX0") != 0) {
    printf("STIL READER FAIL: the good file was read or played wrongly (expected 4 cells, 2 patterns, 15 "
           "cycles, 6 strobes, loads 0011, expected 0XX0)\n");
    failed++;
  }

  /* each bad copy */
  int refused = 0;
  for (size_t k = 0; k < sizeof bad / sizeof bad[0]; k++) {
    char *text = replaced(bad[k].from, bad[k].to);
    if (!text) {
      printf("STIL READER FAIL: case %zu: '%s' is not in the good file\n", k, bad[k].from);
      failed++;
      continue;
    }
    snprintf(path, sizeof path, "%s/bad_%zu.stil", folder, k);
    write_file(path, text);
    free(text);
    int status = stil_read(path);
    if (status == 0 && bad[k].at_play) {
      int strobes;
      status = play_all(&strobes) < 0 ? -1 : 0;
    }
    if (status == 0 || !strstr(stil_error(), bad[k].message)) {
      printf("STIL READER FAIL: case %zu was %s: '%s'\n", k, status == 0 ? "taken" : "refused for another reason",
             stil_error());
      failed++;
    } else {
      printf("refused: %s\n", stil_error());
      refused++;
    }
  }
  if (failed) {
    printf("STIL READER FAIL: %d of %zu checks failed\n", failed, sizeof bad / sizeof bad[0] + 1);
    return 1;
  }
  printf("STIL READER PASS: the good file read and played, %d bad copies refused for their own reason\n", refused);
  return 0;
}
