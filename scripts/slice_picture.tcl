# Picture of a slice database for the run records. The image is drawn fine enough
# to show the standard cells and is scaled down afterwards (ImageMagick's convert).
read_db $::env(SLICE_DB)
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE).full.png
exec /usr/bin/convert $::env(PICTURE).full.png -resize 420x -colors 32 $::env(PICTURE)
file delete $::env(PICTURE).full.png
