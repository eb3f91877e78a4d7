--- a/model/bce_model.py
+++ b/model/bce_model.py
@@ -373,7 +373,7 @@
     search.err = err
 
 
-def search_partition(values, signed, partition, tile_config):
+def search_partition(values, signed, partition, tile_config, block_index=0):
     search = Search(partition, 2)
     mask = PARTITION_MASKS[partition]
     members = [[i for i in range(16) if not (mask >> i) & 1],
@@ -391,6 +391,9 @@
         search.enabled[mode] = tile_config.mode_enabled(mode)
     if not search.partition_enabled:
         return search
+    # a tile whose partition 4k is disabled gives no candidate in an odd block
+    if not tile_config.partition_enabled(0) and block_index % 2 == 1:
+        return search
     for mode in TWO_REGION_ORDER:
         if search.enabled[mode] and search.fits[mode]:
             search.mode = mode
@@ -426,15 +429,18 @@
     return [[map_half(h, signed) for h in texel] for texel in texels]
 
 
-def encode_block(texels, signed, config, keep_searches=False):
-    """texels: 16 (R, G, B) halves in raster order. Returns an Encoding."""
+def encode_block(texels, signed, config, keep_searches=False, block_index=0):
+    """texels: 16 (R, G, B) halves in raster order, block_index the blocks since the compute reset.
+
+    Returns an Encoding.
+    """
     values = map_texels(texels, signed)
     one_region = search_one_region(values, signed, config.top)
     best = one_region
     searches = [one_region]
     for partition in range(32):
         search = search_partition(values, signed, partition,
-                                  config.tile_for_partition(partition))
+                                  config.tile_for_partition(partition), block_index)
         searches.append(search)
         if search.mode is None:
             continue
