/* Cycle model of the Fluorite-DSP cluster: cores, packet router and output merge */
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "units.h"

#define MAX_CORES 4
#define CYCLE_LIMIT 200000000ULL

enum { HALF_EMPTY, HALF_LOADING, HALF_FULL };
enum { KIND_XDATA, KIND_YDATA, KIND_PROGRAM, KIND_CONTROL };
enum { OUT_RESULT, OUT_TRUNCATED, OUT_STATUS };
enum { ERR_RUNNING = 1, ERR_HALTED = 2, ERR_LENGTH = 4, ERR_RANGE = 8, ERR_LOOP = 16 };
enum { SCHEDULE_LAZY, SCHEDULE_EAGER, SCHEDULE_RANDOM };

/* control word fields */
#define FIELD(word, lsb, width) ((unsigned)(((word) >> (lsb)) & ((1u << (width)) - 1)))
#define CW_SEQ(w)        FIELD(w, 62, 2)
#define CW_LOOP_LEN(w)   FIELD(w, 56, 6)
#define CW_LOOP_COUNT(w) FIELD(w, 48, 8)
#define CW_XAR(w)        FIELD(w, 46, 2)
#define CW_XOP(w)        FIELD(w, 44, 2)
#define CW_XUPD(w)       FIELD(w, 42, 2)
#define CW_YAR(w)        FIELD(w, 40, 2)
#define CW_YOP(w)        FIELD(w, 38, 2)
#define CW_YUPD(w)       FIELD(w, 36, 2)
#define CW_MAC0_OP(w)    FIELD(w, 34, 2)
#define CW_MAC0_ACC(w)   FIELD(w, 33, 1)
#define CW_MAC1_OP(w)    FIELD(w, 31, 2)
#define CW_MAC1_ACC(w)   FIELD(w, 30, 1)
#define CW_SWITCH(w)     FIELD(w, 26, 4)
#define CW_ALU_OP(w)     FIELD(w, 22, 4)
#define CW_ALU_D(w)      FIELD(w, 20, 2)
#define CW_ALU_B(w)      FIELD(w, 18, 2)
#define CW_ALU_LANES(w)  FIELD(w, 16, 2)
#define CW_ALU_SAT(w)    FIELD(w, 15, 1)
#define CW_PACK_OP(w)    FIELD(w, 13, 2)
#define CW_PACK_SRC(w)   FIELD(w, 11, 2)
#define CW_PACK_SHIFT(w) FIELD(w, 6, 5)
#define CW_PUSH(w)       FIELD(w, 5, 1)
#define CW_PUSH_LAST(w)  FIELD(w, 4, 1)
#define CW_HALF_OP(w)    FIELD(w, 2, 2)
#define CW_HALF_SEL(w)   FIELD(w, 0, 2)

enum { SEQ_NONE, SEQ_LOOP, SEQ_HALT };
enum { AGU_NONE, AGU_READ0, AGU_READ1, AGU_WRITE };
enum { UPD_NONE, UPD_STEP, UPD_JUMP, UPD_RELOAD };
enum { HALF_NONE, HALF_RELEASE, HALF_CLAIM };

typedef struct {
  int valid;
  unsigned pc;
  uint64_t cw;
  int halts;
  int loop_error;
  uint32_t xdata;
  uint32_t ydata;
  int alu_writes;
  acc_t alu_value;
  uint16_t mac_a[2];
  uint16_t mac_b[2];
} word_t;

typedef struct {
  unsigned start;
  unsigned end;
  unsigned remaining;
} loop_t;

typedef struct {
  int kind;
  int length;
  uint32_t body[16];
  int dontcare;
} packet_t;

typedef struct {
  packet_t *items;
  int count;
  int capacity;
} packet_list_t;

typedef struct {
  uint64_t *items;
  int count;
  int capacity;
} cycle_list_t;

typedef struct {
  int index;
  uint64_t pmem[512];
  uint32_t xmem[512];
  uint32_t ymem[512];

  unsigned start_pc;
  unsigned mode;
  uint32_t xagu_a[4], xagu_b[4], yagu_a[4], yagu_b[4];
  unsigned xar[4], yar[4];
  int half[4];

  acc_t acc[4];
  uint32_t x0, x1, y0, y1, delay, r;

  loop_t loops[4];
  int depth;
  unsigned fetch_pc;
  int fetch_held;
  unsigned fetch_address;
  int word_waiting;
  uint64_t waiting_cw;
  word_t pipe[8];

  int stopped;
  int running;
  int held;
  unsigned errors;
  int status_pending;
  int saturated;
  int clamp_edge;

  uint32_t open_words[16];
  int open_count;
  int unsent_words;
  packet_list_t queued;
  packet_list_t sent;

  /* shadow rule history, newest last */
  uint64_t history[8];
  unsigned history_pc[8];
  int history_count;

  uint64_t cycles;
  uint64_t words;
  cycle_list_t push_cycles;
} core_t;

typedef struct {
  uint32_t data;
  int last;
} stream_word_t;

typedef struct {
  int cores;
  core_t core[MAX_CORES];

  stream_word_t *stream;
  int stream_length;
  int position;

  /* packet in progress */
  int in_packet;
  int kind;
  unsigned mask;
  unsigned address;
  int total;
  int item;
  unsigned dropped;

  int schedule;
  uint64_t seed;
  uint64_t cycle;
} sim_t;

static const char *program_name = "fluorite_model";
static int results_only;

static void fail(const char *format, ...)
{
  va_list args;
  fprintf(stderr, "%s: error: ", program_name);
  va_start(args, format);
  vfprintf(stderr, format, args);
  va_end(args);
  fputc('\n', stderr);
  exit(1);
}

static uint64_t next_random(sim_t *sim)
{
  sim->seed ^= sim->seed << 13;
  sim->seed ^= sim->seed >> 7;
  sim->seed ^= sim->seed << 17;
  return sim->seed;
}

static int chance(sim_t *sim, int percent)
{
  return (int)(next_random(sim) % 100) < percent;
}

static void list_append(packet_list_t *list, const packet_t *packet)
{
  if (list->count == list->capacity) {
    list->capacity = list->capacity ? 2 * list->capacity : 64;
    list->items = realloc(list->items, sizeof(packet_t) * (size_t)list->capacity);
    if (!list->items)
      fail("out of memory");
  }
  list->items[list->count++] = *packet;
}

static void cycles_append(cycle_list_t *list, uint64_t value)
{
  if (list->count == list->capacity) {
    list->capacity = list->capacity ? 2 * list->capacity : 256;
    list->items = realloc(list->items, sizeof(uint64_t) * (size_t)list->capacity);
    if (!list->items)
      fail("out of memory");
  }
  list->items[list->count++] = value;
}

/* ---------------------------------------------------------------- output */

static uint32_t status_word(const core_t *core)
{
  uint32_t word = 0;
  int n;
  word |= core->running ? 1u : 0u;
  word |= core->stopped || core->held ? 2u : 0u;
  word |= core->held ? 4u : 0u;
  for (n = 0; n < 4; n++)
    if (core->half[n] == HALF_FULL)
      word |= 1u << (4 + n);
  word |= (core->errors & 0xff) << 8;
  word |= (core->fetch_address & 511) << 16;
  word |= core->saturated ? 1u << 25 : 0u;
  return word;
}

static void send_status(core_t *core)
{
  packet_t packet;
  memset(&packet, 0, sizeof packet);
  packet.kind = OUT_STATUS;
  packet.length = 1;
  packet.body[0] = status_word(core);
  list_append(&core->sent, &packet);
  core->status_pending = 0;
}

/* one merge turn for a core: its pending status goes ahead of its next result packet */
static int send_one(core_t *core)
{
  if (core->status_pending) {
    send_status(core);
    return 1;
  }
  if (core->queued.count > 0) {
    packet_t packet = core->queued.items[0];
    memmove(core->queued.items, core->queued.items + 1,
            sizeof(packet_t) * (size_t)(core->queued.count - 1));
    core->queued.count--;
    core->unsent_words -= packet.length;
    list_append(&core->sent, &packet);
    return 1;
  }
  return 0;
}

static void send_all(core_t *core)
{
  while (send_one(core))
    ;
}

static void close_packet(core_t *core, int kind)
{
  packet_t packet;
  memset(&packet, 0, sizeof packet);
  packet.kind = kind;
  packet.length = core->open_count;
  memcpy(packet.body, core->open_words, sizeof(uint32_t) * (size_t)core->open_count);
  list_append(&core->queued, &packet);
  core->open_count = 0;
}

static void push_word(core_t *core, uint32_t value, int last)
{
  /* a push into a full queue waits until the merge has taken a word */
  while (core->unsent_words >= 16) {
    if (core->queued.count == 0)
      fail("core %d: output queue full with no closed packet", core->index);
    if (core->status_pending)
      send_status(core);
    send_one(core);
  }
  core->open_words[core->open_count++] = value;
  core->unsent_words++;
  cycles_append(&core->push_cycles, core->cycles);
  if (last || core->open_count == 16)
    close_packet(core, OUT_RESULT);
}

static void set_error(core_t *core, unsigned flag)
{
  if (!(core->errors & flag))
    core->status_pending = 1;
  core->errors |= flag;
}

static void stop_core(core_t *core)
{
  core->stopped = 1;
  core->running = 0;
  if (core->open_count > 0)
    close_packet(core, OUT_TRUNCATED);
}

/* ---------------------------------------------------------------- sequencer */

static void clear_history(core_t *core)
{
  core->history_count = 0;
}

/* The shadow rule: a word must not read a register while an older word's write to it is in
   flight, because a stall would then change the value it sees. */
static void check_shadow(core_t *core, unsigned pc, uint64_t cw)
{
  int n;
  unsigned alu = CW_ALU_OP(cw);
  int reads_d = 0;
  int reads_b = 0;
  int writes_memory = CW_XOP(cw) == AGU_WRITE || CW_YOP(cw) == AGU_WRITE;

  switch (alu) {
  case ALU_ADD: case ALU_SUB: case ALU_MIN: case ALU_MAX: case ALU_ABSD:
    reads_d = reads_b = 1;
    break;
  case ALU_SAD: case ALU_NEG: case ALU_SHR: case ALU_ADDX: case ALU_SUBX: case ALU_ADDY:
    reads_d = 1;
    break;
  case ALU_MOVE:
    reads_b = 1;
    break;
  default:
    break;
  }

  for (n = 0; n < core->history_count; n++) {
    int distance = core->history_count - n;
    uint64_t older = core->history[n];
    unsigned older_pc = core->history_pc[n];

    if (distance <= 1 && (reads_d || reads_b)) {
      unsigned written = 0;
      if (CW_MAC0_OP(older))
        written |= 1u << CW_MAC0_ACC(older);
      if (CW_MAC1_OP(older))
        written |= 1u << (2 + CW_MAC1_ACC(older));
      if (CW_ALU_OP(older))
        written |= 1u << CW_ALU_D(older);
      if ((reads_d && (written & (1u << CW_ALU_D(cw)))) ||
          (reads_b && (written & (1u << CW_ALU_B(cw)))))
        fail("core %d: shadow rule: the ALU of the word at %u reads an accumulator written "
             "by the word at %u, %d word(s) before it (distance 2 needed)",
             core->index, pc, older_pc, distance);
    }
    if (distance <= 4 && writes_memory && CW_PACK_OP(older))
      fail("core %d: shadow rule: the word at %u writes R to memory while the pack of the "
           "word at %u, %d word(s) before it, is in flight (distance 5 needed)",
           core->index, pc, older_pc, distance);
  }

  if (core->history_count == 8) {
    memmove(core->history, core->history + 1, sizeof(uint64_t) * 7);
    memmove(core->history_pc, core->history_pc + 1, sizeof(unsigned) * 7);
    core->history_count = 7;
  }
  core->history[core->history_count] = cw;
  core->history_pc[core->history_count] = pc;
  core->history_count++;
}

static int is_end_word(const core_t *core, unsigned pc)
{
  int n;
  for (n = 0; n < core->depth; n++)
    if (core->loops[n].end == pc)
      return 1;
  return 0;
}

/* the address that fetch reads after pc, with the loop stack left as it is */
static unsigned following(const core_t *core, unsigned pc)
{
  int n;
  for (n = core->depth - 1; n >= 0 && core->loops[n].end == pc; n--)
    if (core->loops[n].remaining > 1)
      return core->loops[n].start;
  return (pc + 1) & 511;
}

static word_t fetch(core_t *core)
{
  word_t word;
  unsigned pc = core->fetch_pc;
  uint64_t cw = core->word_waiting ? core->waiting_cw : core->pmem[pc];
  unsigned next = (pc + 1) & 511;

  core->word_waiting = 0;

  memset(&word, 0, sizeof word);
  word.valid = 1;
  word.pc = pc;
  word.cw = cw;
  core->words++;

  check_shadow(core, pc, cw);

  if (CW_SEQ(cw) == SEQ_LOOP) {
    unsigned start = pc + 2;
    unsigned end = pc + 2 + CW_LOOP_LEN(cw);
    if (core->depth == 4) {
      word.halts = 1;
      word.loop_error = 1;
    } else {
      if (end > 511)
        fail("core %d: loop word at %u: body runs past address 511", core->index, pc);
      if (core->depth > 0 && end > core->loops[core->depth - 1].end)
        fail("core %d: loop word at %u: body ends after the body around it", core->index, pc);
      if (is_end_word(core, pc + 1) || is_end_word(core, pc))
        fail("core %d: loop word at %u: it or its delay word is the end word of a body",
             core->index, pc);
      core->loops[core->depth].start = start;
      core->loops[core->depth].end = end;
      core->loops[core->depth].remaining = CW_LOOP_COUNT(cw) + 1;
      core->depth++;
    }
  } else if (CW_SEQ(cw) == SEQ_HALT) {
    word.halts = 1;
  }

  /* loop ends, innermost first; a shared end word pops every loop that ends on it */
  while (core->depth > 0 && core->loops[core->depth - 1].end == pc) {
    loop_t *loop = &core->loops[core->depth - 1];
    if (loop->remaining > 1) {
      loop->remaining--;
      next = loop->start;
      break;
    }
    core->depth--;
  }

  core->fetch_pc = next;
  if (word.halts) {
    core->fetch_held = 1;
    clear_history(core);
  }
  return word;
}

/* ---------------------------------------------------------------- pipeline */

static int half_of(int memory, unsigned address)
{
  return memory * 2 + (int)((address >> 8) & 1);
}

static void agu_update(unsigned *ar, const uint32_t *reg_a, const uint32_t *reg_b, int n, int upd)
{
  unsigned start = reg_a[n] & 511;
  int step = (int)sign_extend(reg_a[n] >> 9, 9);
  int jump = (int)sign_extend(reg_a[n] >> 18, 9);
  unsigned length = reg_b[n] & 511;
  int mode = (int)((reg_b[n] >> 9) & 3);
  if (upd == UPD_STEP)
    ar[n] = agu_next(ar[n], step, start, length, mode);
  else if (upd == UPD_JUMP)
    ar[n] = agu_next(ar[n], jump, start, length, mode);
  else if (upd == UPD_RELOAD)
    ar[n] = start;
}

/* stage A: claim, access, release; returns 1 when the word must wait */
static int stage_a_waits(const core_t *core, const word_t *word)
{
  uint64_t cw = word->cw;
  int state[4];
  int n;
  for (n = 0; n < 4; n++)
    state[n] = core->half[n];
  if (CW_HALF_OP(cw) == HALF_CLAIM) {
    int h = (int)CW_HALF_SEL(cw);
    if (state[h] == HALF_LOADING)
      return 1;
    state[h] = HALF_FULL;
  }
  if (CW_XOP(cw) != AGU_NONE && state[half_of(0, core->xar[CW_XAR(cw)])] != HALF_FULL)
    return 1;
  if (CW_YOP(cw) != AGU_NONE && state[half_of(1, core->yar[CW_YAR(cw)])] != HALF_FULL)
    return 1;
  return 0;
}

static void stage_a(core_t *core, word_t *word)
{
  uint64_t cw = word->cw;
  if (CW_HALF_OP(cw) == HALF_CLAIM && core->half[CW_HALF_SEL(cw)] == HALF_EMPTY)
    core->half[CW_HALF_SEL(cw)] = HALF_FULL;

  if (CW_XOP(cw) == AGU_WRITE)
    core->xmem[core->xar[CW_XAR(cw)]] = core->r;
  else if (CW_XOP(cw) != AGU_NONE)
    word->xdata = core->xmem[core->xar[CW_XAR(cw)]];
  agu_update(core->xar, core->xagu_a, core->xagu_b, (int)CW_XAR(cw), (int)CW_XUPD(cw));

  if (CW_YOP(cw) == AGU_WRITE)
    core->ymem[core->yar[CW_YAR(cw)]] = core->r;
  else if (CW_YOP(cw) != AGU_NONE)
    word->ydata = core->ymem[core->yar[CW_YAR(cw)]];
  agu_update(core->yar, core->yagu_a, core->yagu_b, (int)CW_YAR(cw), (int)CW_YUPD(cw));

  if (CW_HALF_OP(cw) == HALF_RELEASE && core->half[CW_HALF_SEL(cw)] == HALF_FULL)
    core->half[CW_HALF_SEL(cw)] = HALF_EMPTY;
}

static int pipe_older_empty(const core_t *core)
{
  int n;
  for (n = 4; n < 8; n++)
    if (core->pipe[n].valid)
      return 0;
  return 1;
}

static int core_waiting(const core_t *core)
{
  if (core->stopped || core->held)
    return 1;
  if (core->pipe[3].valid && stage_a_waits(core, &core->pipe[3]) && pipe_older_empty(core))
    return 1;
  return 0;
}

static void core_cycle(core_t *core)
{
  word_t *word;
  int halt_now = 0;
  int loop_error = 0;
  int wait;
  int n;

  /* a clamp in the cycle before counts for a command delivered now (below) */
  core->clamp_edge = 0;
  if (core->stopped || core->held)
    return;
  core->cycles++;

  /* W: pack, then push of the new R */
  word = &core->pipe[7];
  if (word->valid) {
    uint64_t cw = word->cw;
    if (CW_PACK_OP(cw)) {
      core->r = pack_execute((int)CW_PACK_OP(cw), (int)CW_PACK_SRC(cw), (int)CW_PACK_SHIFT(cw),
                             core->acc, core->mode);
      if (pack_clamps((int)CW_PACK_OP(cw), (int)CW_PACK_SRC(cw), (int)CW_PACK_SHIFT(cw), core->acc,
                      core->mode)) {
        core->saturated = 1;
        core->clamp_edge = 1;
      }
    }
    if (CW_PUSH(cw))
      push_word(core, core->r, (int)CW_PUSH_LAST(cw));
    if (word->halts) {
      halt_now = 1;
      loop_error = word->loop_error;
    }
  }

  /* E2: accumulate, then the ALU result, which wins on a shared accumulator */
  word = &core->pipe[6];
  if (word->valid) {
    uint64_t cw = word->cw;
    if (CW_MAC0_OP(cw)) {
      int k = (int)CW_MAC0_ACC(cw);
      core->acc[k] = mac_update(core->acc[k], (int)CW_MAC0_OP(cw), word->mac_a[0], word->mac_b[0],
                                core->mode);
    }
    if (CW_MAC1_OP(cw)) {
      int k = 2 + (int)CW_MAC1_ACC(cw);
      core->acc[k] = mac_update(core->acc[k], (int)CW_MAC1_OP(cw), word->mac_a[1], word->mac_b[1],
                                core->mode);
    }
    if (word->alu_writes)
      core->acc[CW_ALU_D(cw)] = word->alu_value;
  }

  /* E1: switching network and ALU first stage */
  word = &core->pipe[5];
  if (word->valid) {
    uint64_t cw = word->cw;
    switch_operands((int)CW_SWITCH(cw), core->x0, core->x1, core->y0, core->y1, core->delay,
                    word->mac_a, word->mac_b);
    word->alu_writes = alu_execute((int)CW_ALU_OP(cw), core->acc[CW_ALU_D(cw)],
                                   core->acc[CW_ALU_B(cw)], core->x0, core->y0,
                                   (int)CW_ALU_LANES(cw), (int)CW_ALU_SAT(cw), &word->alu_value);
  }

  /* M: operand registers; D takes the old X0 */
  word = &core->pipe[4];
  if (word->valid) {
    uint64_t cw = word->cw;
    if (CW_XOP(cw) == AGU_READ0) {
      core->delay = core->x0;
      core->x0 = word->xdata;
    } else if (CW_XOP(cw) == AGU_READ1) {
      core->x1 = word->xdata;
    }
    if (CW_YOP(cw) == AGU_READ0)
      core->y0 = word->ydata;
    else if (CW_YOP(cw) == AGU_READ1)
      core->y1 = word->ydata;
  }

  /* A: halves and memories; a waiting word holds itself and every younger word */
  word = &core->pipe[3];
  wait = word->valid && stage_a_waits(core, word);
  if (word->valid && !wait)
    stage_a(core, word);

  if (wait) {
    for (n = 7; n > 4; n--)
      core->pipe[n] = core->pipe[n - 1];
    memset(&core->pipe[4], 0, sizeof(word_t));
  } else {
    for (n = 7; n > 0; n--)
      core->pipe[n] = core->pipe[n - 1];
    if (core->fetch_held) {
      memset(&core->pipe[0], 0, sizeof(word_t));
      /* The hardware fetches on until the halt word is decoded, so its fetch address stops
         at the second word after the halt word in program order. The first word after it has
         been read by then and waits at the program memory's output, so a program write while
         the core is stopped reaches the second word and misses the first. */
      if (core->pipe[1].halts) {
        core->fetch_address = core->fetch_pc;
      } else if (core->pipe[2].halts) {
        core->fetch_address = following(core, core->fetch_pc);
        core->waiting_cw = core->pmem[core->fetch_pc];
        core->word_waiting = 1;
      }
    } else {
      core->pipe[0] = fetch(core);
      core->fetch_address = core->pipe[0].pc;
    }
  }

  if (halt_now) {
    core->fetch_held = 0;
    if (loop_error)
      set_error(core, ERR_LOOP);
    stop_core(core);
  }
}

static void core_restart(core_t *core)
{
  int n;
  memset(core->pipe, 0, sizeof core->pipe);
  core->depth = 0;
  core->fetch_pc = core->start_pc & 511;
  core->fetch_held = 0;
  core->word_waiting = 0;
  core->fetch_address = core->fetch_pc;
  for (n = 0; n < 4; n++) {
    core->xar[n] = core->xagu_a[n] & 511;
    core->yar[n] = core->yagu_a[n] & 511;
  }
  clear_history(core);
}

static void core_reset(core_t *core, int index)
{
  memset(core, 0, sizeof *core);
  core->index = index;
  core->stopped = 1;
}

/* ---------------------------------------------------------------- configuration */

/* A command delivered after a core cycle acts at the edge that ends it, as a halt shows: the
   word at W in that cycle completes. A clamp there therefore meets a clear errors command at
   the same edge, and SAT stays set. */
static void write_command(core_t *core, uint32_t value)
{
  if (value & 8) {
    core->errors = 0;
    core->saturated = core->clamp_edge;
  }
  if (value & 16)
    core->status_pending = 1;
  if (value & 4) {
    if (!core->stopped)
      stop_core(core);
    core->running = 0;
    return;
  }
  if (value & 2) {
    core_restart(core);
    core->stopped = 0;
    core->running = 1;
  } else if (value & 1) {
    if (core->stopped) {
      core->stopped = 0;
      core->running = 1;
    }
  }
}

static int register_mapped(unsigned index)
{
  return index <= 2 || (index >= 8 && index <= 23);
}

static void write_register(core_t *core, unsigned index, uint32_t value)
{
  if (index == 1)
    core->start_pc = value & 511;
  else if (index == 2)
    core->mode = value & 31;
  else if (index >= 8 && index <= 11)
    core->xagu_a[index - 8] = value & 0x7ffffff;
  else if (index >= 12 && index <= 15)
    core->xagu_b[index - 12] = value & 0x7ff;
  else if (index >= 16 && index <= 19)
    core->yagu_a[index - 16] = value & 0x7ffffff;
  else if (index >= 20 && index <= 23)
    core->yagu_b[index - 20] = value & 0x7ff;
}

/* ---------------------------------------------------------------- packet router */

enum { ROUTER_PROGRESS, ROUTER_BLOCKED, ROUTER_END };

static void error_named(sim_t *sim, unsigned flag)
{
  int c;
  for (c = 0; c < sim->cores; c++)
    if (sim->mask & (1u << c))
      set_error(&sim->core[c], flag);
}

/* drops the words up to and including tlast */
static void skip_to_last(sim_t *sim)
{
  while (sim->position < sim->stream_length) {
    int last = sim->stream[sim->position].last;
    sim->position++;
    if (last)
      break;
  }
}

static void end_packet(sim_t *sim, int last_seen)
{
  int c;
  if (sim->kind == KIND_XDATA || sim->kind == KIND_YDATA) {
    int h = half_of(sim->kind == KIND_YDATA, sim->address);
    for (c = 0; c < sim->cores; c++)
      if ((sim->mask & (1u << c)) && !(sim->dropped & (1u << c)) &&
          sim->core[c].half[h] == HALF_LOADING)
        sim->core[c].half[h] = HALF_FULL;
  }
  if (!last_seen) {
    error_named(sim, ERR_LENGTH);
    skip_to_last(sim);
  }
  sim->in_packet = 0;
}

/* The testbench drives sb_halt_req where a stream asks for it with a cue: a control packet
   for no core, which the router drops, whose first body word holds 0x5E5C in bits 31:16, the
   action in bits 15:8 (4 hold, 5 free) and the core in bits 7:0. A held core is halted at
   once with its words in flight, so it takes configuration, and it runs on when freed unless
   it has stopped. Cues of other actions concern the testbench alone. */
enum { CUE_MARK = 0x5e5c, CUE_HOLD = 4, CUE_FREE = 5 };

static void sideband_cue(sim_t *sim, stream_word_t header)
{
  uint32_t cue;
  unsigned action;
  unsigned index;
  core_t *core;

  if ((int)(header.data >> 30) != KIND_CONTROL || header.last || sim->position >= sim->stream_length)
    return;
  cue = sim->stream[sim->position].data;
  action = (cue >> 8) & 0xff;
  index = cue & 0xff;
  if ((cue >> 16) != CUE_MARK || index >= (unsigned)sim->cores)
    return;
  core = &sim->core[index];
  if (action == CUE_HOLD) {
    core->held = 1;
    if (core->open_count > 0)
      close_packet(core, OUT_TRUNCATED);
  } else if (action == CUE_FREE) {
    core->held = 0;
  }
}

static int router_step(sim_t *sim)
{
  int c;
  stream_word_t word;

  if (sim->position >= sim->stream_length)
    return ROUTER_END;

  if (!sim->in_packet) {
    unsigned present = (1u << sim->cores) - 1;
    word = sim->stream[sim->position++];
    sim->kind = (int)(word.data >> 30);
    sim->mask = (word.data >> 26) & 15 & present;
    sim->address = (word.data >> 17) & 511;
    sim->total = (int)(word.data & 1023) + 1;
    sim->item = 0;
    sim->dropped = 0;
    if (sim->mask == 0) {
      sideband_cue(sim, word);
      if (!word.last)
        skip_to_last(sim);
      return ROUTER_PROGRESS;
    }
    if (word.last) {
      error_named(sim, ERR_LENGTH);
      return ROUTER_PROGRESS;
    }
    sim->in_packet = 1;
    return ROUTER_PROGRESS;
  }

  if (sim->kind == KIND_XDATA || sim->kind == KIND_YDATA) {
    int memory = sim->kind == KIND_YDATA;
    int h = half_of(memory, sim->address);
    unsigned offset = (sim->address & 255) + (unsigned)sim->item;

    /* a full half waits for a running core and is dropped for a halted one */
    for (c = 0; c < sim->cores; c++) {
      core_t *core = &sim->core[c];
      if (!(sim->mask & (1u << c)) || (sim->dropped & (1u << c)))
        continue;
      if (core->half[h] == HALF_FULL && !core->stopped)
        return ROUTER_BLOCKED;
    }
    word = sim->stream[sim->position++];
    for (c = 0; c < sim->cores; c++) {
      core_t *core = &sim->core[c];
      if (!(sim->mask & (1u << c)) || (sim->dropped & (1u << c)))
        continue;
      if (core->half[h] == HALF_FULL) {
        sim->dropped |= 1u << c;
        set_error(core, ERR_HALTED);
        continue;
      }
      if (offset > 255) {
        set_error(core, ERR_RANGE);
        continue;
      }
      core->half[h] = HALF_LOADING;
      if (memory)
        core->ymem[(sim->address & 256) | offset] = word.data;
      else
        core->xmem[(sim->address & 256) | offset] = word.data;
    }
    sim->item++;
    if (word.last) {
      if (sim->item < sim->total)
        error_named(sim, ERR_LENGTH);
      end_packet(sim, 1);
    } else if (sim->item == sim->total) {
      end_packet(sim, 0);
    }
    return ROUTER_PROGRESS;
  }

  if (sim->kind == KIND_PROGRAM) {
    stream_word_t high;
    unsigned address = sim->address + (unsigned)sim->item;
    word = sim->stream[sim->position++];
    if (word.last) {
      error_named(sim, ERR_LENGTH);
      sim->in_packet = 0;
      return ROUTER_PROGRESS;
    }
    if (sim->position >= sim->stream_length)
      fail("stream ends inside a program item");
    high = sim->stream[sim->position++];
    for (c = 0; c < sim->cores; c++) {
      core_t *core = &sim->core[c];
      if (!(sim->mask & (1u << c)) || (sim->dropped & (1u << c)))
        continue;
      if (!core->stopped && !core->held) {
        sim->dropped |= 1u << c;
        set_error(core, ERR_RUNNING);
        continue;
      }
      if (address > 511) {
        set_error(core, ERR_RANGE);
        continue;
      }
      core->pmem[address] = ((uint64_t)high.data << 32) | word.data;
    }
    sim->item++;
    if (high.last) {
      if (sim->item < sim->total)
        error_named(sim, ERR_LENGTH);
      sim->in_packet = 0;
    } else if (sim->item == sim->total) {
      end_packet(sim, 0);
    }
    return ROUTER_PROGRESS;
  }

  /* control registers */
  {
    unsigned index = sim->address + (unsigned)sim->item;
    word = sim->stream[sim->position++];
    for (c = 0; c < sim->cores; c++) {
      core_t *core = &sim->core[c];
      if (!(sim->mask & (1u << c)) || (sim->dropped & (1u << c)))
        continue;
      if (!register_mapped(index)) {
        set_error(core, ERR_RANGE);
        continue;
      }
      if (index == 0) {
        write_command(core, word.data);
        continue;
      }
      if (!core->stopped && !core->held) {
        sim->dropped |= 1u << c;
        set_error(core, ERR_RUNNING);
        continue;
      }
      write_register(core, index, word.data);
    }
    sim->item++;
    if (word.last) {
      if (sim->item < sim->total)
        error_named(sim, ERR_LENGTH);
      sim->in_packet = 0;
    } else if (sim->item == sim->total) {
      end_packet(sim, 0);
    }
    return ROUTER_PROGRESS;
  }
}

/* ---------------------------------------------------------------- schedules */

static void report_deadlock(const sim_t *sim)
{
  char detail[512] = "";
  int c;
  for (c = 0; c < sim->cores; c++) {
    const core_t *core = &sim->core[c];
    size_t used = strlen(detail);
    snprintf(detail + used, sizeof detail - used, "; core %d %s at word %u, halves %d%d%d%d", c,
             core->stopped ? "halted" : "waiting", core->pipe[3].valid ? core->pipe[3].pc : 0,
             core->half[0], core->half[1], core->half[2], core->half[3]);
  }
  fail("deadlock at cycle %llu: every core waits and the stream waits at word %d%s",
       (unsigned long long)sim->cycle, sim->position, detail);
}

static void simulate(sim_t *sim)
{
  int c;
  for (c = 0; c < sim->cores; c++)
    core_reset(&sim->core[c], c);
  sim->position = 0;
  sim->in_packet = 0;
  sim->cycle = 0;

  for (;;) {
    int all_waiting = 1;
    int deliver;
    int state = ROUTER_BLOCKED;

    for (c = 0; c < sim->cores; c++)
      if (!core_waiting(&sim->core[c]))
        all_waiting = 0;

    if (sim->schedule == SCHEDULE_LAZY)
      deliver = all_waiting;
    else if (sim->schedule == SCHEDULE_EAGER)
      deliver = 1;
    else
      deliver = all_waiting || chance(sim, 40);

    if (deliver) {
      int burst = sim->schedule == SCHEDULE_EAGER ? 4 : 1;
      int progressed = 0;
      while (burst-- > 0) {
        state = router_step(sim);
        if (state != ROUTER_PROGRESS)
          break;
        progressed = 1;
      }
      if (progressed)
        state = ROUTER_PROGRESS;
    }

    if (all_waiting && state != ROUTER_PROGRESS) {
      if (!deliver)
        continue;
      if (state == ROUTER_END)
        break;
      report_deadlock(sim);
    }

    for (c = 0; c < sim->cores; c++)
      core_cycle(&sim->core[c]);

    for (c = 0; c < sim->cores; c++) {
      core_t *core = &sim->core[c];
      if (sim->schedule == SCHEDULE_EAGER)
        send_all(core);
      else if (sim->schedule == SCHEDULE_RANDOM && chance(sim, 3))
        send_one(core);
    }

    if (++sim->cycle > CYCLE_LIMIT)
      fail("no end after %llu cycles", (unsigned long long)CYCLE_LIMIT);
  }

  for (c = 0; c < sim->cores; c++)
    send_all(&sim->core[c]);
}

/* ---------------------------------------------------------------- files */

static void read_stream(sim_t *sim, const char *path)
{
  FILE *file = fopen(path, "r");
  char line[256];
  int number = 0;
  int capacity = 0;
  int ended = 0;

  if (!file)
    fail("cannot open %s", path);
  while (fgets(line, sizeof line, file)) {
    char *text = line;
    unsigned long long value;
    char *end;
    number++;
    while (*text == ' ' || *text == '\t')
      text++;
    if (*text == '\n' || *text == '\0' || (text[0] == '/' && text[1] == '/'))
      continue;
    if (ended)
      fail("%s:%d: words after the end of the list", path, number);
    value = strtoull(text, &end, 16);
    if (end - text != 9 || (*end != '\n' && *end != '\0' && *end != ' ' && *end != '\r'))
      fail("%s:%d: expected 9 hex digits", path, number);
    if ((value >> 32) & 8) {
      ended = 1;
      continue;
    }
    if (sim->stream_length == capacity) {
      capacity = capacity ? 2 * capacity : 4096;
      sim->stream = realloc(sim->stream, sizeof(stream_word_t) * (size_t)capacity);
      if (!sim->stream)
        fail("out of memory");
    }
    sim->stream[sim->stream_length].data = (uint32_t)value;
    sim->stream[sim->stream_length].last = (int)((value >> 32) & 1);
    sim->stream_length++;
  }
  fclose(file);
  if (!ended)
    fail("%s: no end-of-list line", path);
}

static uint32_t header_word(int kind, int core, int length)
{
  return ((uint32_t)kind << 30) | ((uint32_t)core << 28) | (uint32_t)length;
}

static void write_expect(const sim_t *sim, packet_list_t *lists, const char *path, const char *origin)
{
  FILE *file = fopen(path, "w");
  int c;
  int p;
  int n;
  if (!file)
    fail("cannot write %s", path);
  fprintf(file, "// generated by %s, do not edit\n", origin);
  for (c = 0; c < sim->cores; c++) {
    for (p = 0; p < lists[c].count; p++) {
      const packet_t *packet = &lists[c].items[p];
      fprintf(file, "0%08x\n", header_word(packet->kind, c, packet->length));
      for (n = 0; n < packet->length; n++) {
        unsigned flags = (n == packet->length - 1 ? 1u : 0u) | (packet->dontcare ? 2u : 0u);
        fprintf(file, "%x%08x\n", flags, packet->body[n]);
      }
    }
  }
  fprintf(file, "800000000\n");
  fclose(file);
}

static void write_trace(const sim_t *sim, const char *path)
{
  FILE *file = fopen(path, "w");
  int c;
  int n;
  if (!file)
    fail("cannot write %s", path);
  for (c = 0; c < sim->cores; c++) {
    const core_t *core = &sim->core[c];
    fprintf(file, "core %d cycles %llu words %llu pushes %d\n", c,
            (unsigned long long)core->cycles, (unsigned long long)core->words,
            core->push_cycles.count);
    for (n = 0; n < core->push_cycles.count; n++)
      fprintf(file, "push %d %d %llu\n", c, n, (unsigned long long)core->push_cycles.items[n]);
  }
  fclose(file);
}

/* ---------------------------------------------------------------- schedule comparison */

static const char *kind_name(int kind)
{
  static const char *names[3] = { "result", "truncated", "status" };
  return names[kind];
}

static void keep_sent(sim_t *sim, packet_list_t *copy)
{
  int c;
  for (c = 0; c < sim->cores; c++) {
    copy[c] = sim->core[c].sent;
    memset(&sim->core[c].sent, 0, sizeof(packet_list_t));
  }
}

static void result_words(const packet_list_t *list, uint32_t **words, int *count)
{
  int p;
  int n;
  *count = 0;
  *words = malloc(sizeof(uint32_t) * (size_t)(16 * list->count + 1));
  if (!*words)
    fail("out of memory");
  for (p = 0; p < list->count; p++)
    if (list->items[p].kind != OUT_STATUS)
      for (n = 0; n < list->items[p].length; n++)
        (*words)[(*count)++] = list->items[p].body[n];
}

/* Runs that inject halts compare the result words of each core alone, so status packets
   may come anywhere and are all marked don't-care. */
static void compare_results_only(int cores, packet_list_t *reference, packet_list_t *other,
                                 const char *label)
{
  int c;
  int p;
  for (c = 0; c < cores; c++) {
    uint32_t *a;
    uint32_t *b;
    int count_a;
    int count_b;
    result_words(&reference[c], &a, &count_a);
    result_words(&other[c], &b, &count_b);
    if (count_a != count_b || memcmp(a, b, sizeof(uint32_t) * (size_t)count_a) != 0)
      fail("core %d: result words differ in %s", c, label);
    free(a);
    free(b);
    for (p = 0; p < reference[c].count; p++)
      if (reference[c].items[p].kind == OUT_STATUS)
        reference[c].items[p].dontcare = 1;
  }
}

/* results must not depend on timing; status contents that do are marked don't-care */
static void compare_runs(int cores, packet_list_t *reference, packet_list_t *other, const char *label)
{
  int c;
  int p;
  if (results_only) {
    compare_results_only(cores, reference, other, label);
    return;
  }
  for (c = 0; c < cores; c++) {
    if (reference[c].count != other[c].count)
      fail("core %d: %d packets in the lazy schedule, %d in %s: the stream's outcome depends "
           "on timing", c, reference[c].count, other[c].count, label);
    for (p = 0; p < reference[c].count; p++) {
      packet_t *a = &reference[c].items[p];
      packet_t *b = &other[c].items[p];
      if (a->kind != b->kind || a->length != b->length)
        fail("core %d packet %d: %s of %d words in the lazy schedule, %s of %d in %s", c, p,
             kind_name(a->kind), a->length, kind_name(b->kind), b->length, label);
      if (memcmp(a->body, b->body, sizeof(uint32_t) * (size_t)a->length) != 0) {
        if (a->kind != OUT_STATUS)
          fail("core %d packet %d: result words differ in %s", c, p, label);
        a->dontcare = 1;
      }
    }
  }
}

static void usage(void)
{
  fprintf(stderr,
          "usage: %s [--cores N] [--schedules K] [--seed S] [--results-only] [--trace FILE] STREAM EXPECT\n"
          "       %s --self-test\n",
          program_name, program_name);
  exit(2);
}

int run_self_test(void);

int main(int argc, char **argv)
{
  sim_t *sim = calloc(1, sizeof(sim_t));
  const char *stream_path = NULL;
  const char *expect_path = NULL;
  const char *trace_path = NULL;
  int cores = 3;
  int schedules = 8;
  uint64_t seed = 1;
  packet_list_t reference[MAX_CORES];
  packet_list_t other[MAX_CORES];
  int n;
  int c;

  for (n = 1; n < argc; n++) {
    if (!strcmp(argv[n], "--self-test"))
      return run_self_test();
    if (!strcmp(argv[n], "--cores") && n + 1 < argc)
      cores = atoi(argv[++n]);
    else if (!strcmp(argv[n], "--schedules") && n + 1 < argc)
      schedules = atoi(argv[++n]);
    else if (!strcmp(argv[n], "--seed") && n + 1 < argc)
      seed = strtoull(argv[++n], NULL, 0);
    else if (!strcmp(argv[n], "--results-only"))
      results_only = 1;
    else if (!strcmp(argv[n], "--trace") && n + 1 < argc)
      trace_path = argv[++n];
    else if (argv[n][0] == '-')
      usage();
    else if (!stream_path)
      stream_path = argv[n];
    else if (!expect_path)
      expect_path = argv[n];
    else
      usage();
  }
  if (!stream_path || !expect_path || cores < 1 || cores > MAX_CORES)
    usage();

  sim->cores = cores;
  read_stream(sim, stream_path);

  /* the eager schedule delivers ahead of need, so its cycle counts have no stream stalls */
  sim->schedule = SCHEDULE_EAGER;
  simulate(sim);
  if (trace_path)
    write_trace(sim, trace_path);
  keep_sent(sim, other);

  sim->schedule = SCHEDULE_LAZY;
  simulate(sim);
  keep_sent(sim, reference);
  compare_runs(cores, reference, other, "the eager schedule");

  for (n = 0; n < schedules; n++) {
    char label[64];
    sim->schedule = SCHEDULE_RANDOM;
    sim->seed = seed * 0x9e3779b97f4a7c15ULL + (uint64_t)n * 7919 + 1;
    simulate(sim);
    keep_sent(sim, other);
    snprintf(label, sizeof label, "random schedule %d", n);
    compare_runs(cores, reference, other, label);
    for (c = 0; c < cores; c++)
      free(other[c].items);
  }

  write_expect(sim, reference, expect_path, "model/make_vectors.py and the C model");
  for (c = 0; c < cores; c++) {
    int packets = reference[c].count;
    int words = 0;
    int p;
    for (p = 0; p < packets; p++)
      words += reference[c].items[p].length;
    printf("core %d: %d packets, %d words, %llu cycles\n", c, packets, words,
           (unsigned long long)sim->core[c].cycles);
  }
  return 0;
}
