/* Routed delays into an Icarus simulation */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

#define NAME_MAX_LENGTH 1024
#define ERRORS_SHOWN 20

/* Full names of every module instance under the annotated scope */
struct entry {
  char *name;
  vpiHandle handle;
};

static struct entry *table;
static size_t table_size;

static size_t hash(const char *text)
{
  size_t value = 14695981039346656037ULL;
  for (; *text; text++)
    value = (value ^ (unsigned char)*text) * 1099511628211ULL;
  return value;
}

static void insert(const char *name, vpiHandle handle)
{
  size_t slot = hash(name) & (table_size - 1);
  while (table[slot].name)
    slot = (slot + 1) & (table_size - 1);
  table[slot].name = strdup(name);
  table[slot].handle = handle;
}

static vpiHandle lookup(const char *name)
{
  size_t slot = hash(name) & (table_size - 1);
  while (table[slot].name) {
    if (strcmp(table[slot].name, name) == 0)
      return table[slot].handle;
    slot = (slot + 1) & (table_size - 1);
  }
  return NULL;
}

static size_t count_modules(vpiHandle scope)
{
  size_t count = 0;
  vpiHandle children = vpi_iterate(vpiModule, scope);
  vpiHandle child;
  if (!children)
    return 0;
  while ((child = vpi_scan(children)))
    count += 1 + count_modules(child);
  return count;
}

/* Instances are keyed by their names from the scope down, joined by a slash */
static void add_modules(vpiHandle scope, const char *prefix)
{
  vpiHandle children = vpi_iterate(vpiModule, scope);
  vpiHandle child;
  char name[NAME_MAX_LENGTH];
  if (!children)
    return;
  while ((child = vpi_scan(children))) {
    snprintf(name, sizeof name, "%s%s%s", prefix, *prefix ? "/" : "", vpi_get_str(vpiName, child));
    insert(name, child);
    add_modules(child, name);
  }
}

/* Remove the escapes of an SDF name; a slash left unescaped divides the hierarchy */
static void unescape(const char *text, char *name)
{
  for (; *text; text++) {
    if (*text == '\\' && text[1])
      text++;
    *name++ = *text;
  }
  *name = 0;
}

/* Split an SDF pin path into the instance, the pin and its bit (-1 for none) */
static void split_pin(const char *text, char *instance, char *pin, int *bit)
{
  const char *divider = NULL;
  const char *cursor;
  char raw[NAME_MAX_LENGTH];
  size_t length;
  for (cursor = text; *cursor; cursor++) {
    if (*cursor == '\\' && cursor[1])
      cursor++;
    else if (*cursor == '/')
      divider = cursor;
  }
  if (divider) {
    length = (size_t)(divider - text);
    memcpy(raw, text, length);
    raw[length] = 0;
    unescape(raw, instance);
    text = divider + 1;
  } else {
    instance[0] = 0;
  }
  *bit = -1;
  length = strlen(text);
  if (length > 2 && text[length - 1] == ']' && text[length - 2] != '\\') {
    const char *open = strrchr(text, '[');
    if (open && open > text && open[-1] != '\\') {
      *bit = atoi(open + 1);
      length = (size_t)(open - text);
    }
  }
  memcpy(raw, text, length);
  raw[length] = 0;
  unescape(raw, pin);
}

static vpiHandle find_port(vpiHandle module, const char *pin, int bit)
{
  vpiHandle ports = vpi_iterate(vpiPort, module);
  vpiHandle port;
  vpiHandle found = NULL;
  if (!ports)
    return NULL;
  while ((port = vpi_scan(ports))) {
    if (!found && strcmp(vpi_get_str(vpiName, port), pin) == 0)
      found = port;
  }
  if (!found || bit < 0)
    return found;
  ports = vpi_iterate(vpiBit, found);
  if (!ports)
    return NULL;
  found = NULL;
  while ((port = vpi_scan(ports))) {
    if (!found && vpi_get(vpiBit, port) == bit)
      found = port;
  }
  return found;
}

static void put_delays(vpiHandle object, double rise, double fall)
{
  s_vpi_delay delays;
  s_vpi_time values[12];
  memset(values, 0, sizeof values);
  delays.da = values;
  delays.no_of_delays = 2;
  delays.time_type = vpiScaledRealTime;
  delays.mtm_flag = 0;
  delays.append_flag = 0;
  delays.pulsere_flag = 0;
  vpi_get_delays(object, &delays);
  values[0].type = vpiScaledRealTime;
  values[0].real = rise;
  values[1].type = vpiScaledRealTime;
  values[1].real = fall;
  vpi_put_delays(object, &delays);
}

static int path_end_is(vpiHandle terminal, const char *name)
{
  vpiHandle signal = vpi_handle(vpiExpr, terminal);
  return signal && strcmp(vpi_get_str(vpiName, signal), name) == 0;
}

struct counts {
  long cells;
  long iopath;
  long paths;
  long interconnect;
  long errors;
};

static void report(struct counts *counts, const char *file, long line, const char *text)
{
  if (counts->errors < ERRORS_SHOWN)
    vpi_printf("APPLY SDF ERROR %s:%ld: %s\n", file, line, text);
  counts->errors++;
}

static PLI_INT32 apply_sdf_calltf(PLI_BYTE8 *data)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle file_argument = arguments ? vpi_scan(arguments) : NULL;
  vpiHandle scope = file_argument ? vpi_scan(arguments) : NULL;
  s_vpi_value value;
  char file[NAME_MAX_LENGTH];
  char line[4 * NAME_MAX_LENGTH];
  char first[2 * NAME_MAX_LENGTH];
  char second[2 * NAME_MAX_LENGTH];
  char instance[NAME_MAX_LENGTH];
  char pin[NAME_MAX_LENGTH];
  char celltype[NAME_MAX_LENGTH] = "";
  char message[6 * NAME_MAX_LENGTH];
  struct counts counts = {0, 0, 0, 0, 0};
  vpiHandle cell = NULL;
  long number = 0;
  int timescale_seen = 0;
  size_t modules;
  FILE *stream;
  (void)data;

  if (!scope || vpi_get(vpiType, scope) != vpiModule) {
    vpi_printf("APPLY SDF ERROR: $apply_sdf takes a file name and a module instance\n");
    vpi_control(vpiFinish, 1);
    return 0;
  }
  value.format = vpiStringVal;
  vpi_get_value(file_argument, &value);
  snprintf(file, sizeof file, "%s", value.value.str);
  stream = fopen(file, "r");
  if (!stream) {
    vpi_printf("APPLY SDF ERROR: cannot open %s\n", file);
    vpi_control(vpiFinish, 1);
    return 0;
  }

  /* index the instances below the scope */
  modules = count_modules(scope);
  for (table_size = 1024; table_size < 2 * modules; table_size *= 2)
    ;
  table = calloc(table_size, sizeof *table);
  add_modules(scope, "");
  vpi_printf("[apply_sdf] %s: %zu instances under %s\n", file, modules, vpi_get_str(vpiFullName, scope));

  while (fgets(line, sizeof line, stream)) {
    double rise;
    double fall;
    number++;

    /* Take the file's unit as it stands: 1 ns, the unit of every timed model. */
    if (strstr(line, "(TIMESCALE")) {
      if (!strstr(line, "(TIMESCALE 1ns)"))
        report(&counts, file, number, "the time scale is not 1ns");
      timescale_seen = 1;
    } else if (sscanf(line, " (CELLTYPE \"%1023[^\"]\")", celltype) == 1) {
      cell = NULL;
    } else if (strstr(line, "(INSTANCE")) {
      if (sscanf(line, " (INSTANCE %2047[^)])", first) == 1) {
        unescape(first, instance);
        cell = lookup(instance);
      } else {
        cell = scope;
      }
      if (!cell) {
        snprintf(message, sizeof message, "instance %s not found", instance);
        report(&counts, file, number, message);
      } else if (cell != scope && strcmp(vpi_get_str(vpiDefName, cell), celltype) != 0) {
        snprintf(message, sizeof message, "%s is a %s, not a %s", instance, vpi_get_str(vpiDefName, cell), celltype);
        report(&counts, file, number, message);
        cell = NULL;
      } else {
        counts.cells++;
      }
    } else if (sscanf(line, " (IOPATH %2047s %2047s (%lf) (%lf))", first, second, &rise, &fall) == 4) {
      vpiHandle paths = cell ? vpi_iterate(vpiModPath, cell) : NULL;
      vpiHandle path;
      long matched = 0;
      if (!cell)
        continue;
      while (paths && (path = vpi_scan(paths))) {
        if (path_end_is(vpi_handle(vpiModPathIn, path), first) && path_end_is(vpi_handle(vpiModPathOut, path), second)) {
          put_delays(path, rise, fall);
          matched++;
        }
      }
      if (matched) {
        counts.iopath++;
        counts.paths += matched;
      } else {
        snprintf(message, sizeof message, "no path from %s to %s in %s", first, second, vpi_get_str(vpiFullName, cell));
        report(&counts, file, number, message);
      }
    } else if (sscanf(line, " (INTERCONNECT %2047s %2047s (%lf) (%lf))", first, second, &rise, &fall) == 4) {
      vpiHandle ends[2];
      const char *names[2] = {first, second};
      int bit;
      int k;
      for (k = 0; k < 2; k++) {
        vpiHandle owner;
        split_pin(names[k], instance, pin, &bit);
        owner = instance[0] ? lookup(instance) : scope;
        ends[k] = owner ? find_port(owner, pin, bit) : NULL;
      }
      if (ends[0] && ends[1]) {
        vpiHandle wire = vpi_handle_multi(vpiInterModPath, ends[0], ends[1]);
        if (wire) {
          put_delays(wire, rise, fall);
          counts.interconnect++;
          continue;
        }
      }
      snprintf(message, sizeof message, "wire from %s to %s not found", first, second);
      report(&counts, file, number, message);
    } else if (strstr(line, "(IOPATH") || strstr(line, "(INTERCONNECT") || strstr(line, "(COND")
               || strstr(line, "(TIMINGCHECK")) {
      report(&counts, file, number, "unparsed entry");
    }
  }
  fclose(stream);
  if (!timescale_seen)
    report(&counts, file, number, "no TIMESCALE");
  vpi_printf("APPLY SDF DONE %s: CELLS %ld IOPATH %ld PATHS %ld INTERCONNECT %ld ERRORS %ld\n", file, counts.cells,
             counts.iopath, counts.paths, counts.interconnect, counts.errors);

  /* Stop at once on any entry not applied, since the run could not pass */
  if (counts.errors)
    vpi_control(vpiFinish, 1);
  return 0;
}

static void register_apply_sdf(void)
{
  s_vpi_systf_data task;
  memset(&task, 0, sizeof task);
  task.type = vpiSysTask;
  task.tfname = "$apply_sdf";
  task.calltf = apply_sdf_calltf;
  vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {register_apply_sdf, 0};
