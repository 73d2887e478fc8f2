# Top LEF of run R27's hand-off, written by sha256sum
8a182fec3a0b6c0318a8e82427c95b03aff0cbabfb146dc7ba3d66e234d0f936  rasterizer.lef
