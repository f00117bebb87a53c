/* C++ sized delete that frees by the allocator's own record of the block. */
#include <stddef.h>
#include <stdlib.h>

/* jemalloc files a block by the size that sized delete passes. The router's
   session passes a wrong one (40 bytes for a block of 160, pass-12), which
   puts the block in the wrong bin, so the size is dropped here. */
void _ZdlPvm(void *pointer, size_t size)
{
  (void)size;
  free(pointer);
}

void _ZdaPvm(void *pointer, size_t size)
{
  (void)size;
  free(pointer);
}
