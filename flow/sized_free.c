/* C++ sized delete that frees by the allocator's own record of the block. */
#include <stdatomic.h>
#include <stddef.h>
#include <stdio.h>
#include <stdlib.h>

size_t nallocx(size_t size, int flags);
size_t sallocx(const void *pointer, int flags);

static atomic_long deletes;
static atomic_long mismatches;

/* A size whose class differs from the block's would send the block to the
   wrong bin under jemalloc's own sized free. Such frees are counted. */
static void count(void *pointer, size_t size)
{
  if (pointer == NULL)
    return;
  atomic_fetch_add(&deletes, 1);
  if (nallocx(size ? size : 1, 0) != sallocx(pointer, 0)) {
    long seen = atomic_fetch_add(&mismatches, 1);
    if (seen < 20)
      fprintf(stderr, "sized_free: delete of %zu bytes on a block of %zu\n", size, sallocx(pointer, 0));
  }
}

void _ZdlPvm(void *pointer, size_t size)
{
  count(pointer, size);
  free(pointer);
}

void _ZdaPvm(void *pointer, size_t size)
{
  count(pointer, size);
  free(pointer);
}

__attribute__((destructor)) static void report(void)
{
  fprintf(stderr, "sized_free: %ld sized deletes, %ld outside the block's size class\n",
          (long)atomic_load(&deletes), (long)atomic_load(&mismatches));
}
