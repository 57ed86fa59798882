# Fluela-TXC texture cache

A tile-binned ETC2 texture cache with decoded-texel replay, one per shader core of
a mobile GPU, for ASAP7 at 1.0 GHz. It sorts each batch of quad requests by block
hash, looks the batch up in a 4-way cache of 256 decoded lines, fetches and decodes
missing ETC2 RGB8 blocks from the L1 texture memory, and returns sixteen 32-bit
texels per quad.

Status: specification and port list only. Nothing is signed off.
