# Metal and via gaps below each layer's least legal spacing, on the whole die
# klayout -b -r scripts/drc_gaps.drc -rd input=GDS -rd top_cell=CELL -rd report=FILE.lyrdb

[["input", $input], ["top_cell", $top_cell], ["report", $report]].each do |name, value|
  value.to_s.empty? && raise("drc_gaps.drc: -rd #{name}=... is missing")
end

source(File.expand_path($input), $top_cell)
report("Full-die metal and via gaps", File.expand_path($report))

# Deep mode checks a cell placed many times (the slice in the top) once, and unlike
# tiles it gives no double marker on a tile line. Markers are flattened for output,
# so that every place is in the die's coordinates.
deep
threads(2)

# Least spacing in nm, in any direction and between edges of any length, as the
# ASAP7 PDK Design Rule Manual gives it in sections 3.12 to 3.17. Where the kit's
# technology LEF differs (34 nm on V3 to V6), the manual's figure is used. The
# flow streams a block's pins to datatype 251 alone, so metal reads 0 and 251.
floors = [
  ["M1", 19, 18], ["M2", 20, 18], ["M3", 30, 18],
  ["M4", 40, 24], ["M5", 50, 24],
  ["M6", 60, 32], ["M7", 70, 32],
  ["V1", 21, 18], ["V2", 25, 18], ["V3", 35, 18],
  ["V4", 45, 33], ["V5", 55, 33],
  ["V6", 65, 45]
]

shapes = lambda { |layer, number| layer.start_with?("M") ? input(number, 0) + input(number, 251) : input(number, 0) }

floors.each do |layer, number, floor|
  gaps = shapes.call(layer, number).space(floor.nm, euclidian)
  gaps.flatten.output("GAP.#{layer}", "#{layer} gap under #{floor} nm")
end

# Line ends on one track must be 40 nm apart on M4 to M7 (rules M4.S.2 and M6.S.2 of
# the manual). Only the edges across each layer's direction are compared, and in
# projection, so that line ends on the next track are not counted.
tips = [["M4", 40, 90], ["M5", 50, 0], ["M6", 60, 90], ["M7", 70, 0]]

tips.each do |layer, number, angle|
  gaps = shapes.call(layer, number).edges.with_angle(angle).space(40.nm, projection)
  gaps.flatten.output("TIP.#{layer}", "#{layer} line ends on one track under 40 nm apart")
end
